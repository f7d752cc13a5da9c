Clock: tap spread on sign-off's extraction
==========================================

After the clock closure the flow's own extraction read the tap spread as
2.1 ps at SS and 6.4 ps at FF, but the project's check, which reads
sign-off's extraction, read 21.6 and 22.5 ps on the release build: the
hub's tap at 274.3 ps against 252.7 to 256.2 ps for the tiles'. This
record covers the cause and the fix in the top's clock stage.

Cause
-----

We compared the two extractions net by net on the same routed top. Every
net agreed within a few percent except the 19 nets of the trunk, the H and
the hub branch, which carried the ``clock_wide`` rule at 0.160 um on M6
and M7. Sign-off's extraction rules hold a single width for each layer,
so sign-off read those wires at the least width, about three times the
flow's resistance. The hub's first leg is the longest of them, so the hub
branch was slowed most.

.. list-table:: Nets of the release build's top, extracted at SS
   :header-rows: 1

   * - Net
     - Flow R (ohm)
     - Sign-off R (ohm)
     - Flow C (fF)
     - Sign-off C (fF)
   * - ``clk_hub_0``
     - 763
     - 2,319
     - 38.4
     - 25.1
   * - ``clk_trunk_1``
     - 446
     - 1,244
     - 20.2
     - 13.0
   * - ``clk_tile0_1``
     - 199
     - 559
     - 6.8
     - 4.0
   * - ``clknet_0_clk_top`` (no wide rule)
     - 2,268
     - 2,296
     - 19.0
     - 20.4

The cut resistances are the same in both (17.2 ohm for V1 to V3, down to
6.3 for V8), so the vias play no part.

Fix
---

* The trunk and the H keep double spacing at the least width. Both
  extractions then agree within 3% on every clock net of the top
  (``clk_hub_0``: 2,262 against 2,276 ohm).
* On that wire the hub's two nets carry about 3.0 kOhm against a tile
  branch's 1.8, so the hub branch's buffer takes the trunk's last stage
  but one, next to the center node, and gains that stage's delay. The ECO
  still sizes it on the extracted wires (BUFx8).
* The flat skew then read 102.3 ps at SS on sign-off's extraction. Its
  latest pins were ``u_config``'s shadow registers behind a split buffer,
  since their three clock gates stood 70 um below them. Each top clock gate
  with registers out of reach now moves to its registers' center before
  the top's tree is built.

Results
-------

Trial build of the top on the release build's partitions, project check on
sign-off's extraction (``make check-clock-arrivals``) and the top's
sign-off checks ``parasitics``, ``electrical``, ``slack`` and ``clocks``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release build
     - Trial, wide rule off and hub one stage early
     - Trial, gates moved too
   * - tap spread SS / FF (ps)
     - 21.6 / 22.5
     - 4.8 / 9.7
     - 2.3 / 9.3
   * - flat skew SS / FF (ps)
     - 88.1 / 65.8
     - 102.3 / 57.3
     - 95.9 / 57.0
   * - latest register SS (ps)
     - 521.9
     - 537.3
     - 535.1
   * - top setup / hold (ps)
     - +22.6 / +8.5
     - not run
     - +14.2 / +7.6

The latest pins are now the shadow register ``shadow_beta_xy[3]`` (535.1
ps, still behind a split buffer) and the feed stations (531.9 ps), and
the earliest a tile's divider registers (439.2 ps). The flat skew passes
with 4 ps to spare at SS, which is the figure to watch. The whole run of
the final build is in the release record.
