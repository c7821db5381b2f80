Clean-clone rebuild and sign-off with the release bars (top run 27, slice run G)
=================================================================================

Runs: a fresh clone of commit cd5ae01 with no build folder, and in it::

    FLOW_HOME=/opt/orfs/flow PDK_ROOT=/opt/pdk TMPDIR=/tmp \
      make signoff SIGNOFF_FLAGS=--release SIGNOFF_SLICE_JOBS=6 SIGNOFF_TOP_JOBS=12

Commit cd5ae01 changed ``make signoff`` so that the slice's views and sign-off run beside the
top's layout, and the flat reports and routed simulations after both; the steps and the flow are
otherwise those of commit 6d8beed, whose top run 26 and slice run F were signed off. The top's stages
ran at eight threads, as every top run since run 10. ``make ci`` ran in a second clean clone of the
same commit beside it, at the lowest priority: 18 steps passed, none failed (1,351 s).

Steps and times
---------------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - slice, synthesis to GDS, views and clock latency model
     - built (slice run G)
     - about 3 minutes (build/slice/runtime.txt)
   * - slice hand-off views
     - built; LEF, Liberty at SS, TT and FF and the clock latency model equal the committed ones byte
       for byte
     - 46 s
   * - slice sign-off with ``--release``
     - SIGNOFF PASS: 29 groups passed, record 19 of 19 (setup +42.7 ps, hold +8.9 ps); lock, frozen,
       antenna, levels and faults not applicable (excerpt runs/reports/slice_run_g_release.txt)
     - 3,878 s
   * - top, synthesis to GDS
     - built (top run 27): clock tree 482 s, routing stage 2,348 s, ECO 1,152 s, closing rounds 1,859,
       929 and 124 s, flat-budget round 40 s
     - 7,054 s
   * - top hand-off views
     - built; LEF and Liberty at SS, TT and FF equal the committed ones (those of run 26) byte for byte
     - 51 s
   * - top sign-off with ``--release``
     - SIGNOFF PASS: 30 groups passed, record 21 of 21 (setup +29.2 ps, hold +4.4 ps, power 300.2 mW,
       die 269,810 um2); lock, frozen, antenna and faults not applicable (excerpt
       runs/reports/top_run27_release.txt)
     - 3,771 s
   * - ``make reports-routed`` (flow's extraction)
     - FAILED: skew_both_clocks 116.6 ps at SS and 102.3 ps at FF; hold_top -2.3 ps at SS and -2.1 ps
       at FF at u_offer_table.recent_slot_q[30] and [53]; every other figure passes
     - 67 s
   * - ``make reports-signoff`` (sign-off's extraction)
     - FAILED: skew_both_clocks 125.0 ps at SS and 127.3 ps at FF; insertion 591.9 ps at SS, setup
       +18.6 ps, hold +4.3 ps at SS and +3.6 ps at FF in both modes, every slice inside the latency
       model
     - 188 s
   * - ``make scan-shift-routed``
     - SCAN SHIFT PASS: 36 chains, 2,688 cycles
     - 9 s
   * - ``make reset-x-routed``
     - RESET X PASS in every case, RTL and gates
     - 10 s

``make signoff`` ended with two of its four report steps failed, after 3 hours 17 minutes.

What the rebuild shows
----------------------

- The flow repeated itself. Run 21 (record *Top rebuilt from synthesis, and long nets on the upper
  layers*) found the top's detailed router giving another result from the same inputs; this time
  every hand-off view of both levels came out equal to the committed ones, the flat-budget round
  reported the slack of run 26 (+31.8 ps setup and -2.3 ps hold at SS on the flow's extraction), and
  every figure of both sign-offs and both
  flat reports equals run 26's and run F's as printed. So run 27 is taken to be run 26's layout, and
  slice run G run F's; the DEFs of runs 26 and F were not kept, so they were not compared line by
  line.
- Sign-off's release bars pass on both levels from an empty build folder, and the record check finds
  every figure within 2% of runs/signoff.csv without ``--record``.
- The project's own flat reports still fail the window of both clocks together (exit criteria 1 and
  2, section Clocks of the specification), and the flow's extraction still reads hold -2.3 ps at one
  end that sign-off's reads at +4.3 ps. So ``make signoff`` does not pass, and release 1.0 is not
  declared. The cause of the window miss and a trial of its fix are in the record *Register clock
  window*.
