Port budgets: the projector's clock and the constraints' reference
==================================================================

The top's constraints count the 425 ps ingress and egress budgets from
``at_mean_arrival clk``, sign-off's helper. With the partitions as timing
views it names the top register nearest the mean arrival of the top's own
registers, one for each corner, since sign-off reads the constraints in a
session per corner. The integration notes, though, told the projector to
clock its port registers at the mean arrival of the hub's port registers
(464.0 / 269.9 ps after ``clk`` at SS / FF for release 1.2, 464.5 / 270.1
ps for revision B, 476.1 / 277.5 ps for the dual-lane grade) and said that
the reference stood for them within about 17 ps. Nothing tied the two
figures, and no record gave the port paths' own slack, so a projector
built to the notes was not shown to meet its 425 ps.

The check
---------

``checks/port_reference.py`` (``make checks``, ``checks-revb`` and
``checks-dual``) reads the reference register and its arrival from the
timing tables of the top's sign-off run, in both modes at SS and FF, and
fails if the arrival lies more than 1 ps from the notes' table *Projector
clock arrival* for the grade. It also gives the worst slack of the
ingress, egress and reset paths from the same tables. In ``make
handoff-check`` it also measures the hand-off SDC's reference register in
a session of its own, on the sign-off run's netlist and extraction with
the partitions' views, and holds it to the same bound. That session first
measures sign-off's own register, which must agree with sign-off's figure
within 0.5 ps.

At ``06eb4bf`` the notes' table held the figures that they had given the
projector until then. Against that table the check as it stands now
failed on every grade (sign-off runs of the build below, functional mode;
the shift mode gave the same lines):

::

    revision A   func SS: the notes give 464.0 ps (hub port registers, mean)
      sign-off counted from u_config.shadow_huber_t[8]$_DFFE_PP_/CLK at 460.4 ps, -3.6 ps from the notes, limit 1 FAIL
    revision A   func FF: the notes give 269.9 ps (hub port registers, mean)
      sign-off counted from g_link[2].u_st_cfg.q[12]$_DFF_N_/CLK at 254.1 ps, -15.8 ps from the notes, limit 1 FAIL
    revision B   func SS: ... at 460.4 ps, -4.1 ps from the notes, limit 1 FAIL
    revision B   func FF: ... at 254.1 ps, -16.0 ps from the notes, limit 1 FAIL
    dual-lane    func SS: the notes give 476.1 ps (hub port registers, mean)
      sign-off counted from gck_ack$_DFF_P_/CLK at 485.9 ps, +9.8 ps from the notes, limit 1 FAIL
    dual-lane    func FF: the notes give 277.5 ps (hub port registers, mean)
      sign-off counted from g_link[2].u_st_feed.q[38]$_DFF_N_/CLK at 272.7 ps, -4.8 ps from the notes, limit 1 FAIL

The offsets are not the 17 ps that the notes quoted, and they change sign
between grades. The top's registers do not cluster at their mean (at SS on
revision B the mean is 469.0 ps and the nearest register lies at 460.4 ps),
so the register that the helper picks can sit several picoseconds from
both the mean and the hub's port registers.

The hand-off SDC named yet another register. It is written in one
session with SS and FF loaded, where the layout tool's version of the
helper counts rising-edge registers alone, and on the SS extraction at
both corners. For revision B it named ``u_config.huber_t[0]``, at
451.2 ps and 244.3 ps, 9.2 and 9.8 ps before the sign-off run's.

The fix
-------

We kept the constraints and changed what the projector is told. Sign-off
judges port budgets against the registers' mean arrival, and the hub's
port registers are inside the hub's timing view at the top, so no top
register or pin carries their mean at both corners. Revision B's top is
also release 1.2's layout, frozen. The notes now give, for each grade and
corner, the register that the top's sign-off run counted from and its own
arrival; the interface specification (Ports) and the plan (Port timing)
point to that table, and the functional SDC's comment says what the
reference is. The hand-off SDC of the top now names the top register
nearest, at each corner, to the register that the sign-off run counted
from there (``flow/handoff/reference_register.py``, on that run's netlist
and extraction with the partitions' hand-off views). One register serves
both corners, and the nearest lie 0.5 ps (revisions A and B,
``u_config.shadow_huber_t[14]``) and 1.4 ps (dual-lane grade,
``g_link[3].u_st_feed.q[44]``) off, so ``make handoff-check`` holds it to
2 ps. Only that comment changed in the constraints, so the
layouts are unchanged: this session's build rebuilt every final DEF of
release 1.4 byte for byte (tile ``00847a84``, hub ``a5d7a41c``, top
``07d3bb8a``, revision B's hub ``8b2a8cb9``, dual ``e7acf281`` /
``d6d3d7f2`` / ``04a32c3b``) and signed each level off again.

.. list-table:: Projector clock arrival after the fix
   :header-rows: 1

   * - Grade
     - SS
     - FF
   * - revision A and B
     - 460.4 ps (``u_config.shadow_huber_t[8]``)
     - 254.1 ps (``g_link[2].u_st_cfg.q[12]``)
   * - dual-lane grade
     - 485.9 ps (``gck_ack``)
     - 272.7 ps (``g_link[2].u_st_feed.q[38]``)

.. list-table:: Worst port-path slack against those arrivals (sign-off's timing tables, functional mode)
   :header-rows: 1

   * - Grade
     - Ingress setup SS, hold SS, hold FF
     - Egress setup SS, hold SS, hold FF
   * - revision A
     - +146.3, +97.9, +28.4 ps
     - +128.6, +100.9, +29.3 ps
   * - revision B
     - +146.8, +98.6, +27.8 ps
     - +132.9, +95.1, +26.9 ps
   * - dual-lane grade
     - +129.4, +112.0, +31.8 ps
     - +106.2, +110.4, +33.8 ps

A projector clocked at the arrivals that the notes gave before would also
have met the budgets. An offset ``d`` between its clock and the reference
takes ``d`` from one side's setup or hold slack and gives it to the
other's. The largest, 16.0 ps at FF on revision B, leaves its egress hold
at +26.9 - 16.0 = +10.9 ps, and the dual-lane grade's 9.8 ps at SS leaves
its egress setup at +96.4 ps.

The build
---------

The figures above come from one build of this tree from an empty
``build/`` on a new machine (``TOOL_THREADS=4``), in the working checkout
rather than a clean clone: ``make -j3 signoff`` gave SIGNOFF PASS for
``vue_tile`` (29 checks), ``vue_hub`` (29), ``vue_top`` (30),
``vue_hub_revb`` (31), ``vue_top_revb`` (31), ``vue_tile_dual`` (29),
``vue_hub_dual`` (30) and ``vue_top_dual`` (31). The functional SDC's new
comment was in place before any level was synthesized.

::

    SIGNOFF PASS vue_top_revb: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS vue_top_dual: 31 passed; not applicable: frozen, antenna, rebuilt

    vue_top_revb timing/func/SS: reference clk u_config.shadow_huber_t[8]$_DFFE_PP_/CLK 0.460365
    vue_top_revb timing/func/FF: reference clk g_link[2].u_st_cfg.q[12]$_DFF_N_/CLK 0.254115
    vue_top_dual timing/func/SS: reference clk gck_ack$_DFF_P_/CLK 0.485869
    vue_top_dual timing/func/FF: reference clk g_link[2].u_st_feed.q[38]$_DFF_N_/CLK 0.272660
 The notes' table
was mended while the tops' runs went on, before the own checks read it.
It ended with exit status 0 after 3 hours 28 minutes, with ``make
checks``, ``make checks-revb`` and ``make checks-dual`` passing, the port
reference check among them. ``make handoff`` then wrote the 31 views of
each of revision A, revision B and the dual-lane grade, and ``make
handoff-check`` passed on all three, the hand-off SDC's register within
0.5 ps of the table on revisions A and B and 1.4 ps on the dual-lane
grade. ``make dual-sim-scan`` ran beside the build: every chain of the
dual tile, hub and engine passes, and the three copies with a cut link
fail, the engine's among them.

A clean clone of ``8c01380`` started the same ``make -j3 signoff`` and was
stopped after its runs of ``vue_tile``, ``vue_hub``, ``vue_hub_revb`` and
``vue_hub_dual`` had passed, since the whole run would not have ended
within the session.
