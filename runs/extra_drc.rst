The kit's extra DRC rules
=========================

Whole sign-off runs leave out the kit's extra DRC rules, as a release over
10,000 cells does, because they take over an hour on this die. They run on
their own with ``make drc-extra``, which calls the sign-off command's DRC check
alone (``--only drc``) with ``signoff/roi_engine_extra_drc.toml``, the same
files and macros as the main configuration with ``extra_rules = true``.

final-2
-------

On the GDS of final-2 (copied aside first, since the flow was being rerun), in
a run of the same check with a configuration outside the repository and three
cores, the check took 5,070 s and found nothing::

   PASS  drc          3 of 3 items passed, 5070 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked

The deck item reads ``ran 862 KLayout rules``. Each of the six groups of the
maximal rule set ended with ``Number of DRC errors for maximum rule set: 0``;
the longest took 4,058 s on one core.

final-3
-------

On the GDS of final-3, the released layout, ``make drc-extra THREADS=3`` ran in
the build folder of the clean rebuild, beside the sign-off runs, and took
5,245 s::

   PASS  drc          3 of 3 items passed, 5235 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked

Again 862 rules ran and all six groups of the maximal rule set ended with 0
errors, the longest after 4,339 s. No marker needed a fix in the layout. The
SRAMs are black boxes to this check, and density is not checked, as in the
whole runs.
