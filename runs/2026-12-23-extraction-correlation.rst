Extraction correlation between the flow and sign-off on the final layouts
=========================================================================

The flow's flat reports and the top's ECO time the layout with the flow's own
extraction, while sign-off extracts each level afresh from its DEF with the
same rules file. On top run 9 sign-off read some shift hold paths up to 37 ps
worse than the flow, and the ECO's hold margins were raised to cover that
(*Top hold and clock closing, and the whole sign-off of both levels*). Here
the two extractions are compared end by end on the final layouts of both
levels: top run 9 with ECO d and the slice of commit 0be89f0, with the SPEF
that the whole sign-off runs of the top and of the slice (run D) wrote.

Runs
----

``make reports-signoff`` runs the clock report and the flat timing of
``make reports-routed`` on the final netlists of both levels, with sign-off's
SPEF in place of the flow's. The parasitics folders are named by
``SIGNOFF_TOP_PARASITICS`` and ``SIGNOFF_SLICE_PARASITICS`` (by default those
of the last whole runs), and the reports go to build/reports-signoff. The
target stops before any timing when a corner's SPEF is missing, or when the
layout that sign-off kept beside it differs from the level's final DEF. It
was seen to fail once with the slice's folder pointed at an empty one::

    report-signoff-spef: build/corr/none/SS.spef is missing
    report-signoff-spef: build/corr/none/FF.spef is missing
    report-signoff-spef: the layout beside build/corr/none is missing or differs from build/slice/final.def

``make reports-correlation`` writes, on both extractions, the slack,
startpoint and arrivals of every end within 150 ps of the worst
(scripts/reports/endpoint_slacks.tcl) and the wire and cell delay of every
clock stage (scripts/reports/clock_stages.tcl), then builds the tables below
with scripts/reports/correlation_table.tcl. With four threads
``make reports-signoff`` took 3 min 34 s and ``make reports-correlation``
8 min 22 s.

.. list-table::
   :header-rows: 1

   * - Figure (final layouts)
     - Flow's extraction (make reports-routed)
     - Sign-off's extraction (make reports-signoff)
   * - Setup WNS, func at SS
     - +12.8 ps
     - +16.4 ps
   * - Hold WNS at FF, func and shift
     - +9.2 and +8.9 ps
     - -5.1 ps (link_credit[3]) and -2.8 ps (link_credit[5])
   * - Hold WNS at SS, func and shift
     - +24.6 and +24.6 ps
     - +27.9 and +23.8 ps
   * - Worst hold at the top's registers, FF
     - +10.8 ps
     - +10.0 ps
   * - Insertion, latest sink at SS
     - 538.0 ps
     - 560.9 ps
   * - core_clk skew, SS and FF
     - 53.9 and 57.4 ps
     - 61.2 and 68.3 ps
   * - Both clocks' spread, SS and FF
     - 53.9 and 69.3 ps
     - 61.2 and 95.6 ps
   * - Slice latency from the clk pin, SS and FF
     - 174.2 to 230.8 and 108.3 to 149.9 ps
     - 174.7 to 238.0 and 108.1 to 156.4 ps

``make reports-signoff`` therefore fails on flat hold at FF::

    FAIL hold func FF: WNS -5.1 ps, TNS -5.1 ps, 1 failing endpoints, worst at link_credit[3]
    FAIL hold shift FF: WNS -2.8 ps, TNS -4.0 ps, 2 failing endpoints, worst at link_credit[5]
    PASS skew_both_clocks FF: 95.6 ps from the earliest to the latest sink of core_clk and axil_clk, limit 100 ps

The trunk's long stages
-----------------------

Both files give each of the top's 954 clock nets nearly the same totals,
within 2.4 fF of capacitance and 5% of resistance (under 1% on the long
nets), but cut the wires into different segments. Sign-off's file carries the net of clock_trunk_4 in 12 resistors
against the flow's 38, and the slice's link_credit net in 10 against 40, one
of them 937 ohm. On the long stages the timer reads more wire delay from
sign-off's file: clock_trunk_4 takes 29.7 ps of wire at FF against 18.8 ps,
and clock_down_3_5 26.6 against 16.9 ps. Over the 3,373 clock stages of
both levels the median difference is -0.1 ps, and every stage that gains
more than 5 ps is one of the top's trunk, branch, region or feed stages, or
takes its wire from one (the first buffer of slice 6). Why the two
extractions cut the same wires differently was not traced.

A path loses slack where only its capture clock crosses those stages. From
the register domain into the register file (u_register_file.playout_delay
and fire_seen), the launch leaves the root through the divider's pads and
gains 2 ps, while the capture passes clock_trunk_4, clock_trunk_3,
clock_down_3_4 and clock_down_3_5 and comes 39.0 ps later::

    flow:      341.8 ^ u_register_file.playout_delay[1]$_DFFE_PP_/CLK   44.5 slack (MET)
    sign-off:  380.8 ^ u_register_file.playout_delay[1]$_DFFE_PP_/CLK    5.5 slack (MET)

Input delays count from the core registers' mean arrival, which moves 22 ps,
so scan_en's hold paths to the offer table's SE pins, captured 38 ps later,
lose 18.8 ps, and fabric_time's 19.8 ps. Where launch and capture share the
trunk the difference cancels: among the 7,165 top ends within 30 ps of hold
on the flow's extraction, no end loses more than 2.6 ps.

The credit outputs
------------------

The four worst hold ends at FF on sign-off's extraction are the column
slices' credit outputs. Of their loss of 14 to 20 ps, 12.5 ps is in the data
path: the flow's reading has the slice's inverter and 19.4 ps of wire to the
port, and sign-off's has a slower inverter and no wire delay::

    flow:      14.0  329.6 v u_slice3/_39475_/Y (INVx2_ASAP7_75t_L)
               19.4  349.0 v link_credit[3] (out)
    sign-off:  20.9  358.2 v u_slice3/_39475_/Y (INVx2_ASAP7_75t_L)
                0.0  358.2 v link_credit[3] (out)

Sign-off's top SPEF has no net for these ports. They are among the 402 port
nets without a wire that the pending list carries as a sign-off limit, so the
flat timer has nothing that joins the slice's port to the top's port and
gives the 1.8 kohm wire inside the slice no delay. The check in
scripts/reports/flat_design.tcl that every timed net is annotated does not
see this, because the net's driver lies in the slice, whose file annotates
it. A session that also read the flow's eight near-empty link_credit nets
after sign-off's files gave a worst hold at FF of +5.7 ps in func
(link_credit[3]) and +5.5 ps in shift (u_register_file.playout_delay[1]),
with link_credit[3] at +9.7 ps and link_credit[5] at +8.0 ps in shift. The
rest of the credit outputs' loss, 3 to 9 ps, is therefore the clock. That session was run by hand and is not a
make target.

Correlation tables
------------------

The tables below are generated by scripts/reports/correlation_table.tcl
(``make reports-correlation``) and copied unchanged from its output. Every
difference is sign-off's reading less the flow's. In the end tables the
start arrival is the arrival at the startpoint pin (launch clock and
clock-to-output, or a port's input delay), the data path runs from there to
the end, and the required time holds the capture clock. For hold the slack's
difference is that of the start arrival plus the data path, less that of the
required time.

.. Generated by scripts/reports/correlation_table.tcl from the end rows of make reports-correlation
.. (build/corr/flow and build/corr/signoff); times in ps, differences are sign-off's reading less the flow's.

.. list-table:: Worst slack, flat, on each extraction
   :header-rows: 1

   * - Check
     - Flow's extraction
     - Sign-off's extraction
     - Difference
     - Worst end on sign-off's
   * - setup, func, SS
     - 12.8
     - 16.4
     - +3.6
     - ``u_output_buffer.count[3]$_DFF_P_/D``
   * - setup, func, FF
     - 250.6
     - 263.6
     - +13.1
     - ``fabric_time_q[10]$_DFF_P_/D``
   * - setup, shift, SS
     - 4482.1
     - 4487.4
     - +5.2
     - ``u_slice0/g_payload[2].u_payload.u_memory/ce_in``
   * - setup, shift, FF
     - 5002.5
     - 4998.5
     - -4.0
     - ``u_slice0/clockgate$_958/SE``
   * - hold, func, SS
     - 24.6
     - 27.9
     - +3.3
     - ``u_slice7/g_payload[3].u_payload.first_address[7]$_DFFE_PP_/SI``
   * - hold, func, FF
     - 9.2
     - -5.1
     - -14.3
     - ``link_credit[3]``
   * - hold, shift, SS
     - 24.6
     - 23.8
     - -0.8
     - ``link_credit[1]``
   * - hold, shift, FF
     - 8.9
     - -2.8
     - -11.7
     - ``link_credit[5]``

.. list-table:: The 10 worst hold ends in func at FF on sign-off's extraction
   :header-rows: 1

   * - End
     - Start
     - Flow
     - Sign-off
     - Difference
     - Start arrival
     - Data path
     - Required
   * - ``link_credit[3]``
     - ``u_slice3/u_credits.link_credit$_SDFF_PP0_/QN``
     - 9.3
     - -5.1
     - -14.4
     - +21.7
     - -12.5
     - +23.5
   * - ``link_credit[5]``
     - ``u_slice5/u_credits.link_credit$_SDFF_PP0_/QN``
     - 17.2
     - 0.5
     - -16.8
     - +19.2
     - -12.5
     - +23.5
   * - ``link_credit[2]``
     - ``u_slice2/u_credits.link_credit$_SDFF_PP0_/QN``
     - 16.7
     - 2.7
     - -14.0
     - +22.1
     - -12.5
     - +23.6
   * - ``link_credit[1]``
     - ``u_slice1/u_credits.link_credit$_SDFF_PP0_/QN``
     - 18.6
     - 3.8
     - -14.8
     - +21.2
     - -12.5
     - +23.6
   * - ``u_slice5/u_key_table.stamp[15][12]$_DFFE_PP_/SI``
     - ``u_slice5/u_key_table.stamp[20][12]$_DFFE_PP_/QN``
     - 9.2
     - 8.8
     - -0.4
     - +19.1
     - -0.0
     - +19.5
   * - ``u_slice7/u_key_table.stamp[15][12]$_DFFE_PP_/SI``
     - ``u_slice7/u_key_table.stamp[20][12]$_DFFE_PP_/QN``
     - 9.2
     - 8.8
     - -0.4
     - +18.7
     - +0.0
     - +19.1
   * - ``u_slice6/u_key_table.stamp[15][12]$_DFFE_PP_/SI``
     - ``u_slice6/u_key_table.stamp[20][12]$_DFFE_PP_/QN``
     - 9.2
     - 8.8
     - -0.4
     - +25.9
     - +0.0
     - +26.3
   * - ``u_slice3/u_key_table.stamp[15][12]$_DFFE_PP_/SI``
     - ``u_slice3/u_key_table.stamp[20][12]$_DFFE_PP_/QN``
     - 9.2
     - 8.8
     - -0.4
     - +21.6
     - +0.0
     - +22.0
   * - ``u_slice2/u_key_table.stamp[15][12]$_DFFE_PP_/SI``
     - ``u_slice2/u_key_table.stamp[20][12]$_DFFE_PP_/QN``
     - 9.2
     - 8.8
     - -0.4
     - +21.9
     - -0.0
     - +22.3
   * - ``u_slice4/u_key_table.stamp[15][12]$_DFFE_PP_/SI``
     - ``u_slice4/u_key_table.stamp[20][12]$_DFFE_PP_/QN``
     - 9.2
     - 8.8
     - -0.4
     - +22.8
     - +0.0
     - +23.2

.. list-table:: The 10 worst hold ends in shift at FF on sign-off's extraction
   :header-rows: 1

   * - End
     - Start
     - Flow
     - Sign-off
     - Difference
     - Start arrival
     - Data path
     - Required
   * - ``link_credit[5]``
     - ``u_slice5/u_credits.link_credit$_SDFF_PP0_/QN``
     - 16.9
     - -2.8
     - -19.7
     - +19.2
     - -12.5
     - +26.4
   * - ``link_credit[3]``
     - ``u_slice3/u_credits.link_credit$_SDFF_PP0_/QN``
     - 8.9
     - -1.2
     - -10.1
     - +21.7
     - -12.5
     - +19.2
   * - ``u_register_file.playout_delay[1]$_DFFE_PP_/D``
     - ``u_axil_slave.data_q[1]$_DFFE_PP_/QN``
     - 44.5
     - 5.5
     - -39.0
     - +2.1
     - -2.0
     - +39.1
   * - ``u_register_file.playout_delay[0]$_DFFE_PP_/D``
     - ``u_axil_slave.data_q[0]$_DFFE_PP_/QN``
     - 45.4
     - 6.7
     - -38.7
     - +2.4
     - -1.9
     - +39.2
   * - ``u_register_file.playout_delay[15]$_DFFE_PP_/D``
     - ``u_axil_slave.data_q[15]$_DFFE_PP_/QN``
     - 44.3
     - 7.2
     - -37.1
     - +2.0
     - -1.4
     - +37.7
   * - ``u_slice5/u_key_table.stamp[15][12]$_DFFE_PP_/SI``
     - ``u_slice5/u_key_table.stamp[20][12]$_DFFE_PP_/QN``
     - 9.2
     - 8.8
     - -0.4
     - +19.1
     - -0.0
     - +19.5
   * - ``u_slice7/u_key_table.stamp[15][12]$_DFFE_PP_/SI``
     - ``u_slice7/u_key_table.stamp[20][12]$_DFFE_PP_/QN``
     - 9.2
     - 8.8
     - -0.4
     - +18.7
     - +0.0
     - +19.1
   * - ``u_slice6/u_key_table.stamp[15][12]$_DFFE_PP_/SI``
     - ``u_slice6/u_key_table.stamp[20][12]$_DFFE_PP_/QN``
     - 9.2
     - 8.8
     - -0.4
     - +25.9
     - +0.0
     - +26.3
   * - ``u_slice3/u_key_table.stamp[15][12]$_DFFE_PP_/SI``
     - ``u_slice3/u_key_table.stamp[20][12]$_DFFE_PP_/QN``
     - 9.2
     - 8.8
     - -0.4
     - +21.6
     - +0.0
     - +22.0
   * - ``u_slice2/u_key_table.stamp[15][12]$_DFFE_PP_/SI``
     - ``u_slice2/u_key_table.stamp[20][12]$_DFFE_PP_/QN``
     - 9.2
     - 8.8
     - -0.4
     - +21.9
     - -0.0
     - +22.3

.. list-table:: The 5 worst setup ends in func at SS on sign-off's extraction
   :header-rows: 1

   * - End
     - Start
     - Flow
     - Sign-off
     - Difference
     - Start arrival
     - Data path
     - Required
   * - ``u_output_buffer.count[3]$_DFF_P_/D``
     - ``mapper_ready``
     - 13.4
     - 16.4
     - +3.0
     - +22.2
     - -4.0
     - +21.2
   * - ``fabric_time_q[10]$_DFF_P_/D``
     - ``fabric_time[10]``
     - 12.8
     - 30.5
     - +17.7
     - +22.2
     - -4.1
     - +35.8
   * - ``u_output_buffer.mapper_data[228]$_DFFE_PP_/D``
     - ``mapper_ready``
     - 33.9
     - 34.5
     - +0.6
     - +22.2
     - -1.4
     - +21.4
   * - ``fabric_time_q[17]$_DFF_P_/D``
     - ``fabric_time[17]``
     - 15.5
     - 36.0
     - +20.5
     - +22.2
     - -5.0
     - +37.6
   * - ``fabric_time_q[4]$_DFF_P_/D``
     - ``fabric_time[4]``
     - 20.2
     - 37.3
     - +17.1
     - +22.2
     - -3.5
     - +35.8

.. list-table:: The 5 worst setup ends in shift at SS on sign-off's extraction
   :header-rows: 1

   * - End
     - Start
     - Flow
     - Sign-off
     - Difference
     - Start arrival
     - Data path
     - Required
   * - ``u_slice0/g_payload[2].u_payload.u_memory/ce_in``
     - ``scan_en``
     - 4482.1
     - 4487.4
     - +5.2
     - +24.8
     - -1.4
     - +28.6
   * - ``u_slice0/g_payload[1].u_payload.u_memory/ce_in``
     - ``scan_en``
     - 4508.2
     - 4512.5
     - +4.4
     - +24.8
     - -1.1
     - +28.0
   * - ``u_slice0/u_header.u_memory/ce_in``
     - ``scan_en``
     - 4511.2
     - 4516.0
     - +4.8
     - +24.8
     - -0.7
     - +28.9
   * - ``u_slice1/g_payload[2].u_payload.u_memory/ce_in``
     - ``scan_en``
     - 4525.3
     - 4521.6
     - -3.7
     - +24.8
     - -0.2
     - +21.0
   * - ``u_slice0/clockgate$_958/SE``
     - ``scan_en``
     - 4523.3
     - 4526.0
     - +2.7
     - +24.8
     - +1.1
     - +28.6

.. list-table:: Hold at FF by class of path, over the ends that both readings list
   :header-rows: 1

   * - Class
     - Mode
     - Ends
     - Largest difference
     - At end
     - Median difference
     - Median start arrival
     - Median data path
     - Median required
     - Worst on sign-off's
   * - from other inputs
     - func
     - 564
     - -19.0
     - ``fabric_time_q[16]$_DFF_P_/D``
     - -2.5
     - +22.9
     - -0.4
     - +24.9
     - 19.7
   * - from the register domain
     - func
     - 216
     - -40.5
     - ``u_register_file.playout_delay[16]$_DFFE_PP_/D``
     - -1.0
     - +1.4
     - -0.0
     - +1.9
     - 12.3
   * - inside a slice
     - func
     - 165615
     - -11.1
     - ``u_slice6/u_queues.third_slot[163]$_DFFE_PP_/SI``
     - -0.8
     - +21.7
     - -0.2
     - +22.2
     - 8.8
   * - inside the top
     - func
     - 12229
     - -23.4
     - ``u_register_file.enable$_DFFE_PP_/SI``
     - -0.5
     - +20.7
     - -0.0
     - +21.1
     - 10.0
   * - slice to top
     - func
     - 1254
     - -24.2
     - ``u_offer_table.time_q[341]$_DFF_P_/D``
     - -4.3
     - +21.9
     - -1.5
     - +27.6
     - 30.7
   * - to outputs
     - func
     - 330
     - -16.8
     - ``link_credit[5]``
     - -3.9
     - +20.3
     - -0.6
     - +23.5
     - -5.1
   * - top to slice
     - func
     - 388
     - -8.6
     - ``u_slice6/u_read_engine.return_header[55]$_SDFFE_PP0P_/D``
     - -5.6
     - +2.3
     - +31.9
     - +37.0
     - 35.1
   * - from other inputs
     - shift
     - 579
     - -19.8
     - ``fabric_time_q[16]$_DFF_P_/D``
     - -3.1
     - +22.1
     - -0.4
     - +24.9
     - 18.2
   * - from scan_en
     - shift
     - 222
     - -18.8
     - ``u_offer_table.time_q[354]$_DFF_P_/SE``
     - -18.4
     - +22.1
     - -2.5
     - +38.1
     - 26.2
   * - from the register domain
     - shift
     - 530
     - -39.8
     - ``u_register_file.playout_delay[16]$_DFFE_PP_/D``
     - -7.7
     - +1.8
     - +0.0
     - +19.6
     - 5.5
   * - inside a slice
     - shift
     - 166568
     - -11.1
     - ``u_slice6/u_queues.third_slot[163]$_DFFE_PP_/SI``
     - -0.8
     - +21.7
     - -0.2
     - +22.2
     - 8.8
   * - inside the top
     - shift
     - 11915
     - -23.4
     - ``u_register_file.enable$_DFFE_PP_/SI``
     - -0.5
     - +20.7
     - -0.0
     - +21.1
     - 10.0
   * - slice to top
     - shift
     - 1263
     - -24.2
     - ``u_offer_table.time_q[341]$_DFF_P_/D``
     - -4.3
     - +21.9
     - -1.5
     - +27.6
     - 30.7
   * - to outputs
     - shift
     - 332
     - -19.7
     - ``link_credit[5]``
     - +0.4
     - +20.3
     - -0.6
     - +19.2
     - -2.8
   * - top to slice
     - shift
     - 421
     - -8.6
     - ``u_slice6/u_read_engine.return_header[55]$_SDFFE_PP0P_/D``
     - -5.6
     - +2.3
     - +32.2
     - +37.0
     - 35.1

.. list-table:: Clock stages with the largest difference at FF, late rising edge
   :header-rows: 1

   * - Stage
     - Driven from
     - Flow wire
     - Flow cell
     - Sign-off wire
     - Sign-off cell
     - Difference
   * - ``clock_trunk_4``
     - ``clock_root/Y``
     - 18.8
     - 21.2
     - 29.7
     - 23.0
     - +12.8
   * - ``clock_down_3_5``
     - ``clock_down_3_4/Y``
     - 16.9
     - 18.9
     - 26.6
     - 21.1
     - +12.0
   * - ``clock_trunk_3``
     - ``clock_trunk_4/Y``
     - 14.5
     - 19.4
     - 20.8
     - 21.1
     - +7.9
   * - ``clock_feed_slice7``
     - ``clock_branch_4/Y``
     - 27.5
     - 28.4
     - 34.2
     - 29.4
     - +7.8
   * - ``clock_feed_slice5``
     - ``clock_branch_4/Y``
     - 27.2
     - 29.4
     - 33.9
     - 30.4
     - +7.7
   * - ``clock_region_ch5_gates``
     - ``clock_branch_4/Y``
     - 27.9
     - 21.1
     - 34.6
     - 22.0
     - +7.6
   * - ``clock_region_ch4_gates``
     - ``clock_branch_4/Y``
     - 13.4
     - 18.2
     - 19.2
     - 19.6
     - +7.1
   * - ``clock_feed_slice0``
     - ``clock_trunk_1/Y``
     - 15.1
     - 23.5
     - 19.8
     - 24.9
     - +6.0
   * - ``u_slice6/clkbuf_0_clk``
     - ``clock_feed_slice6/Y``
     - 27.5
     - 24.0
     - 32.8
     - 24.7
     - +6.0
   * - ``clock_trunk_0``
     - ``clock_trunk_1/Y``
     - 15.1
     - 18.2
     - 19.7
     - 19.3
     - +5.8
   * - ``clock_pad_3973115458``
     - ``clock_feed_slice3/Y``
     - 7.9
     - 19.6
     - 11.4
     - 21.3
     - +5.1
   * - ``clock_down_2_4``
     - ``clock_down_2_3/Y``
     - 13.6
     - 17.9
     - 17.5
     - 18.9
     - +4.9

.. list-table:: Clock stage differences at FF by level
   :header-rows: 1

   * - Level
     - Stages
     - Median difference
     - Least
     - Largest
   * - top
     - 1541
     - -0.1
     - -1.0
     - +12.8
   * - slices
     - 1832
     - -0.1
     - -0.5
     - +6.0

ECO hold margins
----------------

A margin must cover the largest loss of any end that the ECO may leave at
it, because the ECO mends ends on the flow's extraction. We take the largest
loss of each class at FF from the class table above, and add about 5 ps for
the ECO's own new wires, which its session times before they are routed.

.. list-table::
   :header-rows: 1

   * - Nets
     - Now
     - Proposed
     - Reason
   * - Every end
     - 10 ps
     - 10 ps
     - Where launch and capture share the trunk the difference cancels. The
       largest loss among the 7,165 top ends within 30 ps on the flow's
       extraction is 2.6 ps (5.6 ps among 81,351 slice ends, which the
       slice's own flow closes).
   * - The register domain's nets
     - 45 ps
     - 45 ps
     - The capture in the register file crosses the trunk's long stages and
       the launch does not. The largest loss is 40.5 ps in func and 39.8 ps
       in shift, so 45 ps leaves 4.5 ps. The flat worst on sign-off's
       extraction is +5.5 ps. No lower margin is supported.
   * - scan_en's buffer tree
     - 30 ps
     - 25 ps
     - The input delay moves 22 ps with the mean arrival, and the offer
       table's SE pins capture 38 ps later. The largest loss is 18.8 ps
       (median 18.4 ps over 222 SE ends), so 25 ps leaves 6 ps. With 30 ps
       the worst SE end reads +26.2 ps on sign-off's extraction.
   * - Other inputs, slice outputs into the top, and paths inside the top
       whose clocks part above the long stages
     - 10 ps
     - 10 ps, and 30 ps on the nets of any such end that reads under 30 ps
     - Same cause as the register domain: largest losses 19.8, 24.2 and
       25.0 ps. On run 9 every end of these classes that loses more than
       8 ps reads at least 27.0 ps on the flow's extraction and 18.2 ps on
       sign-off's, so no pass is needed yet. A later layout that brings one
       under 30 ps needs a pass on its nets at 30 ps.
   * - The credit outputs (link_credit)
     - 10 ps
     - none at the top
     - The drivers lie inside the slices, out of the top ECO's reach. Of
       their loss, 12.5 ps is the missing port net in sign-off's SPEF and 3
       to 9 ps the clock, which the slice's 10 ps covers.

The ECO was not run again with these margins, so the buffers that 25 ps on
scan_en's tree would save are not known. The margins rest on run 9's layout.
The next top layout (commit 2474917) buffers every column link and credit
port at the top and drives each slice clock pin from a stub of its own, which
changes both the credit outputs' port nets and the slices' feeds, so
``make reports-correlation`` must be run again on it before the margins are
changed.

Not checked
-----------

- The flat hold misses at link_credit[3] and link_credit[5] stand in
  ``make reports-signoff``. They rest mostly on the port nets that sign-off's
  top SPEF lacks, and read +9.7 and +8.0 ps in shift once the flow's
  near-empty nets are added, but that reading was taken by hand.
- Both clocks' spread at FF is 95.6 ps on sign-off's extraction against
  69.3 ps on the flow's, 4.4 ps inside the limit. The register domain's
  sinks at 273.9 to 277.3 ps stay, while the latest core sink moves to
  369.6 ps. The README's skew figures rest on the flow's extraction.
- Only hold at FF and setup at SS are listed end by end. Hold at SS and setup
  at FF are compared by their worst slack alone.
- The start arrival is taken from the startpoint pin (earliest edge for hold,
  latest for setup), not from the path, because the timer's path points
  can't be read past about a thousand paths. On link_credit[3] the two differ
  by 1.6 ps (314.0 against 315.6 ps).
- Sign-off's own timing, which times the top with the slice's Liberty, was
  not compared end by end.
