Release 1.3's recipe under make -j3: a failed run
=================================================

A clean-checkout ``make -j3 signoff`` of ``c24e66b`` (release 1.3 and its
records) did not reproduce the release. The layouts and the whole runs of
``vue_tile``, ``vue_hub``, ``vue_hub_revb`` and ``vue_top`` passed with the
README's figures, and ``make checks`` passed. In the step that runs the two
tops side by side, the top's inputs and revision B's ``revb-top-inputs``
each started a make that ran the always-run rule of
``build/stamps/synth-vue_hub.sha`` at the same moment. Both wrote the same
scratch file ``synth-vue_hub.sha.new``; one renamed it and the other's
rename then failed::

  mv: cannot stat 'build/stamps/synth-vue_hub.sha.new': No such file or directory

so ``vue_top_revb`` never ran, and ``checks-revb`` failed on its missing
netlist. Run afterwards in the same build, ``make signoff-vue_top_revb``
gave SIGNOFF PASS (setup +12.3 ps, hold +8.1 ps) and ``make checks-revb``
passed with the README's figures. The design was sound and the recipe was
not. The log of that run is not kept in the repository; the message and
the figures above are those reported from it.

Cause and fix
-------------

Every always-run rule that concurrent makes can reach wrote a scratch file
of one fixed name: the stamps (``$(call stamp,...)``, each a hash of a
step's inputs) and revision B's patched copies (a scratch tree beside the
copy). Both now take the shell's process number into the scratch name, in
one shell line, so two makes each write and rename their own. ``make
signoff`` also brings each step's inputs up to date in one make before
the side-by-side runs start (layouts, then the partitions' runs, then the
views, then the tops).

``tests/race/concurrent_make.sh`` runs two makes of the hub's synthesis
stamp and revision B's patched packer at once, 40 rounds in a scratch
build folder, and fails if either make fails or the copy differs from a
single make's. It is ``make race-check``, part of ``make ci``.

.. list-table::
   :header-rows: 1

   * - Recipe
     - Rounds failed of 40
   * - ``c24e66b`` (one scratch name)
     - 20 (``mv: cannot stat ... .new``); an earlier hand run of the same
       loop failed 25 of 80 makes
   * - ``e4f7288`` (scratch names by process)
     - 0

The failing row was run in a clone of ``c24e66b`` with the script copied
in; the passing one in the working checkout. The release runs that follow
use the ``-j`` that ``make signoff``'s record states.
