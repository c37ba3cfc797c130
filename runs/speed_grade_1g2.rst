Release 2.0: the 1.2 GHz speed grade
====================================

Release 2.0 runs release 1.2's function at 832 ps. It is a new base-layer build on the floorplans of 1.1. The
figures below come from builds of the commits named at each step, made in this checkout's build folder or in a
scratch copy of it with its own build folder. Placement and routing are deterministic, so a build of a commit
gives the same figures.

Path classes before and after
-----------------------------

``make path-classes-slice`` and ``make path-classes-top`` give the worst setup slack of each class at SS, with
scan flops, clock gates, OCV derates and uncertainty in. Before is the first synthesis for 832 ps placed on
1.1's floorplans with 1.1's flow and slice budgets (commit 7ce1380). After is the build of commit 243d4df. The
slice's port classes are timed against each build's own budgets, which moved in between, so only the register
classes compare like for like there.

Slice, after placement:

====================  ===========  ==========  ===========  ==============  =============  ==================================================================================================
Class                 Before (ps)  After (ps)  Change (ps)  Failing before  Failing after  Worst path after
====================  ===========  ==========  ===========  ==============  =============  ==================================================================================================
request_in            138.4        193.8       +55.4        0               0              ``req_data[18]`` to ``req_data_q[18]$_DFF_P_/D``
request_credit        70.0         218.9       +148.9       0               0              ``req_credit$_DFF_P_/QN`` to ``req_credit``
thru_outer_in         14.5         481.7       +467.2       0               0              ``thru_spine_req_valid`` to ``thru_outer_req_valid$_DFF_P_/D``
thru_outer_out        -52.0        67.5        +119.6       22              0              ``thru_outer_req_data[40]$_DFF_P_/QN`` to ``thru_outer_req_data[40]``
result_valid          2.5          89.2        +86.8        0               0              ``res_valid$_DFF_P_/QN`` to ``res_valid``
result_data           -37.7        284.2       +321.9       2               0              ``result_word[18]$_DFF_P_/QN`` to ``res_data[18]``
ack_valid             105.2        177.9       +72.7        0               0              ``ack_valid$_DFF_P_/QN`` to ``ack_valid``
ack_data              32.0         264.6       +232.5       0               0              ``ack_data[94]$_DFF_P_/QN`` to ``ack_data[94]``
ack_credit            154.9        282.4       +127.4       0               0              ``ack_credit`` to ``ack_credit_q$_SDFF_PP0_/D``
thru_spine_in_valid   59.0         226.6       +167.6       0               0              ``thru_outer_req_credit`` to ``thru_spine_req_credit$_DFF_P_/D``
thru_spine_in_data    72.2         239.8       +167.5       0               0              ``thru_outer_res_data[18]`` to ``thru_spine_res_data[18]$_DFF_P_/D``
thru_spine_out_valid  8.7          129.3       +120.5       0               0              ``thru_spine_ack_valid$_DFF_P_/QN`` to ``thru_spine_ack_valid``
thru_spine_out_data   -61.3        437.6       +498.8       6               0              ``thru_spine_res_data[13]$_DFF_P_/QN`` to ``thru_spine_res_data[13]``
reset                 190.4        354.5       +164.1       0               0              ``rst_n`` to ``reset$_DFF_P_/D``
scan_in               123.7        205.9       +82.2        0               0              ``scan_in[1]`` to ``u_pipeline.u_tags[250]$_DFFE_PP_/SI``
scan_out              -86.6        87.8        +174.4       3               0              ``u_pipeline.u_tags[166]$_DFFE_PP_/QN`` to ``scan_out[3]``
scan_shift            364.5        275.7       -88.8        0               0              ``reset$_DFF_P_/QN`` to ``u_pipeline.u_tags[0]$_DFFE_PP_/SI``
sram_read_compare     -52.4        19.9        +72.3        1               0              ``u_pipeline.g_way[0].u_tag.u_macro/rd_out[15]`` to ``u_pipeline.u_base[6]$_DFFE_PP_/D``
merge_loop            18.2         65.9        +47.7        0               0              ``u_pipeline.u_upper_mask[3]$_DFF_P_/QN`` to ``u_pipeline.u_base[0]$_DFFE_PP_/D``
sram_inputs           141.1        230.1       +89.0        0               0              ``u_pipeline.w_way[1]$_DFF_P_/QN`` to ``u_pipeline.g_way[0].u_tag.u_macro/wd_in[53]``
issue_scoreboard      10.0         77.6        +67.6        0               0              ``u_queue.read_pointer[0]$_DFF_P_/QN`` to ``u_queue.owed[3]$_DFF_P_/D``
coalescing_table      27.7         49.2        +21.6        0               0              ``u_coalesce.g_entry[2].timer[0]$_DFF_P_/QN`` to ``u_coalesce.g_entry[2].timer_expired$_DFF_P_/D``
other                 9.5          83.7        +74.3        0               0              ``u_pipeline.u_psn[5]$_DFF_P_/QN`` to ``result_word[17]$_DFF_P_/D``
====================  ===========  ==========  ===========  ==============  =============  ==================================================================================================

Top, after placement, with the slice's SS view of the same build:

===================  ===========  ==========  ===========  ==============  =============  ======================================================================================================================================
Class                Before (ps)  After (ps)  Change (ps)  Failing before  Failing after  Worst path after
===================  ===========  ==========  ===========  ==============  =============  ======================================================================================================================================
header_in            58.5         62.6        +4.1         0               0              ``hdr_valid`` to ``u_spine.u_dispatch.ready_q$_DFF_P_/D``
header_ready         119.0        146.8       +27.8        0               0              ``u_spine.u_dispatch.ready_q$_DFF_P_/QN`` to ``hdr_ready``
verdict_out          125.0        162.6       +37.6        0               0              ``u_spine.u_verdict.verdict_word[8]$_DFF_P_/QN`` to ``vrd_data[8]``
ack_out              56.8         117.2       +60.4        0               0              ``u_spine.u_ack.ack_data[64]$_DFF_P_/QN`` to ``ack_data[64]``
ack_ready            96.7         118.1       +21.4        0               0              ``ack_ready`` to ``u_spine.u_ack.u_out_gate.u_icg/ENA``
scan_in              101.2        144.3       +43.1        0               0              ``scan_in[9]`` to ``u_slice2/scan_in[1]``
scan_out             -24.0        123.8       +147.8       2               0              ``u_slice1/scan_out[3]`` to ``scan_out[7]``
reset                91.6         120.0       +28.4        0               0              ``rst_n`` to ``u_spine.u_ack.u_out_gate.u_icg/ENA``
slice_boundary       129.1        148.6       +19.4        0               0              ``u_slice2/res_valid`` to ``u_spine.u_verdict.u_arbiter.choice[3]$_DFF_P_/D``
scan_shift           644.5        470.0       -174.5       0               0              ``u_spine.u_dispatch.g_request[3].request_data[78]$_DFF_P_/QN`` to ``u_spine.u_ack.g_slice[0].u_fifo.g_entry[3].value[26]$_DFF_P_/SI``
spine_hash_dispatch  219.1        201.9       -17.2        0               0              ``u_spine.u_dispatch.hash_valid$_DFFE_PP_/QN`` to ``u_spine.u_dispatch.credit[11]$_DFF_P_/D``
verdict_merge        225.3        175.5       -49.8        0               0              ``u_spine.u_verdict.u_arbiter.choice[3]$_DFF_P_/QN`` to ``u_spine.u_verdict.verdict_word[1]$_DFF_P_/D``
ack_arbiter          109.6        135.0       +25.4        0               0              ``u_spine.u_ack.g_slice[0].u_fifo.read_ptr[2]$_DFFE_PP_/QN`` to ``u_spine.u_ack.ack_data[43]$_DFF_P_/D``
other                639.0        671.3       +32.3        0               0              ``spine_rst_n$_DFF_P_/QN`` to ``slice_rst_n[3]$_DFF_P_/D``
===================  ===========  ==========  ===========  ==============  =============  ======================================================================================================================================

After routing, the slice's classes all stayed positive: the tightest were scan in (+1.6 ps), the pass-through
to spine valid outputs (+4.9 ps) and the scan outputs (+11.5 ps), and inside the slice the coalescing table
(+28.1 ps) and the merge loop (+40.8 ps). The top's tightest after routing was ``ack_ready`` to the output clock
gate at +24.9 ps.

Changes and what each gained
----------------------------

Synthesis for 832 ps needed no change of script: the estimate missed the clock by 61 ps only on the result
port paths, and placement of the register classes was within 53 ps of the period. No RTL change and no added
stage were needed, so the RTL is frozen at the fold of 1.2's patches (doc/plan.rst, RTL freeze).

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Commit
     - Change and reason
     - Gain
   * - 86a165a
     - Result and acknowledgment registers and stations fixed beside their east pins, scan chain ends beside
       the scan pins; first split of the budgets (GR-1, GR-2).
     - Slice placed -86.6 -> +9.4 ps; every slice class positive at placement
   * - 939b3b2
     - Top output registers at their pins, the gate, skid and ``ack_valid`` at ``ack_ready`` (GR-5), spine
       chain ends at their pins, clock root buffers at both clock pins (GR-4).
     - Top placed -24.0 -> +69.8 ps, final +1.0 ps setup, +9.1 ps hold
   * - 4bf2987
     - Port buffers in slots kept beside every data pin, their pin nets kept from repair. Repair had moved
       six ``thru_outer_ack_data`` port buffers 33 to 83 um in.
     - Largest view bound 24.0/11.4 -> 4.5/2.2 ps (slice, SS/FF)
   * - e2d6c6e
     - Top scan pins right below each slice's own; clock balanced again on global routes; hold padded only
       where it misses. Routed branches had left the outer slices 26 to 29 ps early at SS, and padding kept
       in hand had put 590 hold buffers in for one miss.
     - Slices within 5 ps of the spine at SS; the scan-out hop gained about 90 ps; top final +23.0 ps
   * - ab813b6
     - A third set of M5 straps in the reserved band.
     - Static IR 1.82% -> 0.81% (``signoff --only ir``)
   * - 243d4df
     - Budgets derived again from flat timing; the outline set at 52% of the 2.0 cell area.
     - ``make port-budgets`` 0 failed; slice final +2.0 ps setup (SS), +13.0 ps hold (FF); top +26.2 and
       +8.1 ps
   * - 0711c8c
     - Slice hold padded only where it misses the margin. The routed floorplan check had failed utilization
       at 54.13% (target 52% +-2), with 2,250 hold buffers from the route stage.
     - 1,034 hold buffers, 53.78%; slice final +3.0 ps setup, +8.4 ps hold
   * - 97b8f1f
     - Top outputs' hold repaired 30 ps beyond the SDC. Flat timing read the spine chain end to
       ``scan_out[19]`` at -4.1 ps of hold, where the top alone read +23.5 ps. In the top alone the reference
       register's clock path shares most of its tree with the spine's registers, and the common-path credit
       was 19 ps at FF; flat timing takes its reference among every register, and the credit is mostly gone.
     - 182 hold buffers; flat timing passes (+11.8 ps setup at ``ack_ready``, +10.6 ps hold at the verdict
       outputs); top final +20.6 ps setup, +8.0 ps hold

What failed on the way
----------------------

- The first budget split gave the slice outputs at the east pins 600 to 660 ps outside and a hold of -50 to
  -55 ps. The window between setup at SS and hold at FF was too narrow once the edge registers' clocks sat up to
  48 ps from the mean, and repair gave up on hold (-29 ps at FF). Hold budgets of -25 ps closed it.
- Budgets derived with 20 ps for the top failed again on the next build: the top's use moved by up to 110 ps,
  because the top repairs only what its own timing needs, and its clock balance moved with the slice's views.
  Two more derivations, with up to 80 ps for the top and the clock balanced again on global routes, met every
  group in all four copies. ``ack_credit`` needed one more step (315 -> 415 ps).
- The first sign-off run of the slice at 832 ps (layout of 939b3b2) failed ir at 1.82% and slack at -6.0 ps
  (SS) and -3.3 ps (FF hold); the record check failed as the configuration had no row yet.
- A top hold margin of 20 ps for every end, tried before the output shift, took 3,223 hold buffers, left
  hold at 13.8 ps and setup at +0.8 ps, and was dropped. An output shift of 15 ps was not enough, since the
  failing port had 23.5 ps in the top alone.
- The sign-off run of the slice on the build of 243d4df passed every check but the record, at +3.6 ps setup
  and +12.8 ps hold. It was not recorded, because the routed utilization check then failed (above).

Figures by stage
----------------

Build of commit 243d4df, worst slack in ps from each stage's own report (SS setup, FF hold). The release
layouts (commit 97b8f1f and later) differ in the slice's hold repair and the top's ECO stage, whose final
figures are in the table above.

.. list-table::
   :header-rows: 1

   * - Stage
     - Slice setup
     - Slice hold
     - Top setup
     - Top hold
   * - place (ideal clocks)
     - +19.9
     - -18.9
     - +62.7
     - +15.9
   * - clock tree
     - +29.8
     - -60.6
     - +11.4
     - +6.8
   * - global route
     -
     -
     - +22.7
     - +4.3
   * - route (extracted)
     - -4.5
     - +10.7
     - +25.7
     - +6.1
   * - ECO and final
     - +2.0
     - +13.0
     - +26.2
     - +8.1

Hold at the clock-tree stage waits for the routed wires, as in 1.1. The slice's design area is 13,041 um2
(54%) with SRAMs, the top's 105,093 um2.

Pictures of the layouts are doc/images/rdt_slice_placed.png, rdt_slice_routed.png, plaster_rdt_placed.png,
plaster_rdt_routed.png and plaster_rdt_gds.png, drawn from this build.
