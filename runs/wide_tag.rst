Release 3.0: the wide-tag derivative against release 2.0
=======================================================

The derivative keeps each slice's four tag words of a set in one ``fakeram7_256x256`` and is otherwise release
2.0 (doc/plan.rst, Release 3.0). Its levels are ``rdt_slice_wide`` and ``plaster_rdt_wide``; it is built by
``make wide-TARGET`` in its own tree (``build/wide/tree``, from ``flow/wide/files.txt``). Placement and routing
are deterministic, so a build of a commit gives the figures below. 2.0's figures are those of its release
(55f1195, layouts equal to those of 97b8f1f).

Comparison
----------

Slice figures are sign-off's, from the derivative's closing runs (``--record``) on the layouts of commit
e4f0cc6 and 2.0's record runs. Top figures are sign-off's from the derivative's closing run on the layouts of
6951007.

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.0
     - Derivative
   * - SRAMs a slice (block)
     - 4 x 256x64 + 4 x 256x128 (32)
     - 1 x 256x256 + 4 x 256x128 (20)
   * - SRAM area a slice
     - 8,427 um2
     - 8,411 um2
   * - SRAM clock gates and clock pins a slice
     - 8
     - 5
   * - Clock pins at the slice's tree (sign-off ``clocks``)
     - 6,636
     - 6,633
   * - Clock gates a slice (ICG cells in the final DEF)
     - 64
     - 61
   * - Cells after synthesis, slice
     - 20,733
     - 21,833
   * - Standard cell area, slice (sign-off)
     - 4,390.3 um2
     - 4,398.4 um2
   * - Slice die
     - 158.436 x 160.650 um (25,453 um2)
     - 159.246 x 159.300 um (25,368 um2)
   * - Top die
     - 712.8 x 180.65 um (128,768 um2)
     - 716.256 x 179.300 um (128,425 um2)
   * - Slice wire length
     - 336,162 um
     - 294,998 um
   * - Slice setup / hold slack (sign-off, worst mode and corner)
     - +4.0 / +7.9 ps
     - +42.1 / +6.9 ps
   * - Top setup / hold slack
     - +23.0 / +7.5 ps
     - +4.3 / +7.2 ps
   * - Hold buffers, slice / top (``hold*`` cells in the final DEFs)
     - 1,067 / 876
     - 1,325 / 750
   * - Slice power at TT with the SRAM allowance (sign-off)
     - 25.64 mW
     - 23.55 mW
   * - Slice macro / clock power
     - 18.89 / 2.23 mW
     - 17.22 / 1.92 mW
   * - Block power at TT with the allowance / workload without it
     - 105.48 / 44.04 mW
     - 97.14 / 35.70 mW
   * - IR drop, slice / top
     - 0.76% / 1.09%
     - 0.35% / 1.07% (0.89% by ``make ir-top``)

The slice's sign-off setup slack is ten times 2.0's: the tag read and the lookup now sit side by side, the
slice's port budgets were derived for the derivative (below), and the logic, out of the reserved band, lies in
one block under the SRAM row. Its IR drop halved, since no cell stands in the band, which has no M6 supply.
The slice draws 2.09 mW less at TT: three macro clock gates and their clock buffers are gone, and one tag access
clocks one macro instead of four.

Path classes at placement
-------------------------

``make path-classes-slice`` (2.0) and ``make wide-path-classes-slice`` (the derivative, whose classes take its
tag macro with the other SRAMs) at SS after placement, on the layouts above. The slice's port classes are timed
against each level's own budgets, which differ, so only the register classes compare like for like. The class
that the derivative was made for, SRAM read to compare and way select, rose from +19.9 to +66.8 ps.

Slice:

====================  ==========  ===============  ===========  ====================================================================================================
Class                 2.0 (ps)    Derivative (ps)  Change (ps)  Worst path, derivative                                                                              
====================  ==========  ===============  ===========  ====================================================================================================
request_in            193.8       300.6            +106.8       ``req_valid`` to ``req_valid_q$_SDFF_PP0_/D``
request_credit        218.9       69.0             -149.9       ``req_credit$_DFF_P_/QN`` to ``req_credit``
thru_outer_in         481.7       545.8            +64.1        ``thru_spine_req_valid`` to ``thru_outer_req_valid$_DFF_P_/D``
thru_outer_out        67.5        102.7            +35.2        ``thru_outer_req_data[82]$_DFF_P_/QN`` to ``thru_outer_req_data[82]``
result_valid          89.2        59.0             -30.2        ``res_valid$_DFF_P_/QN`` to ``res_valid``
result_data           284.2       92.5             -191.7       ``result_word[18]$_DFF_P_/QN`` to ``res_data[18]``
ack_valid             177.9       62.7             -115.2       ``ack_valid$_DFF_P_/QN`` to ``ack_valid``
ack_data              264.6       123.2            -141.4       ``ack_data[35]$_DFF_P_/QN`` to ``ack_data[35]``
ack_credit            282.4       283.1            +0.7         ``ack_credit`` to ``ack_credit_q$_SDFF_PP0_/D``
thru_spine_in_valid   226.6       291.1            +64.5        ``thru_outer_res_valid`` to ``thru_spine_res_valid$_DFF_P_/D``
thru_spine_in_data    239.8       297.9            +58.1        ``thru_outer_ack_data[17]`` to ``thru_spine_ack_data[17]$_DFF_P_/D``
thru_spine_out_valid  129.3       252.7            +123.4       ``thru_spine_ack_valid$_DFF_P_/QN`` to ``thru_spine_ack_valid``
thru_spine_out_data   437.6       503.1            +65.5        ``thru_spine_ack_data[94]$_DFF_P_/QN`` to ``thru_spine_ack_data[94]``
reset                 354.5       358.9            +4.4         ``rst_n`` to ``reset$_DFF_P_/D``
scan_in               205.9       216.0            +10.1        ``scan_in[3]`` to ``u_coalesce.g_entry[10].timer[6]$_DFF_P_/SI``
scan_out              87.8        84.3             -3.5         ``u_coalesce.g_entry[14].timer[7]$_DFF_P_/QN`` to ``scan_out[3]``
scan_shift            275.7       447.6            +171.9       ``u_pipeline.clearing$_DFFE_PP_/QN`` to ``u_pipeline.clear_set[7]$_DFFE_PP_/SI``
sram_read_compare     19.9        66.8             +46.9        ``u_pipeline.u_tag_store.u_tag.u_macro/rd_out[7]`` to ``u_pipeline.u_base[4]$_DFFE_PP_/D``
merge_loop            65.9        72.4             +6.5         ``u_pipeline.u_bitmap[11]$_DFF_P_/QN`` to ``u_pipeline.u_base[6]$_DFFE_PP_/D``
sram_inputs           230.1       221.6            -8.5         ``u_pipeline.clearing$_DFFE_PP_/QN`` to ``u_pipeline.u_tag_store.u_tag.u_macro/wd_in[56]``
issue_scoreboard      77.6        93.8             +16.2        ``u_queue.read_pointer[0]$_DFF_P_/QN`` to ``u_queue.fill[3]$_DFF_P_/D``
coalescing_table      49.2        69.2             +20.0        ``u_coalesce.g_entry[11].timer[0]$_DFF_P_/QN`` to ``u_coalesce.g_entry[11].timer_expired$_DFF_P_/D``
other                 83.7        102.2            +18.5        ``u_pipeline.u_bitmap[11]$_DFF_P_/QN`` to ``u_pipeline.w_base[6]$_DFF_P_/D``
====================  ==========  ===============  ===========  ====================================================================================================

Top, with the slice's own SS view:

====================  ==========  ===============  ===========  ====================================================================================================================
Class                 2.0 (ps)    Derivative (ps)  Change (ps)  Worst path, derivative                                                                                              
====================  ==========  ===============  ===========  ====================================================================================================================
header_in             77.9        76.5             -1.4         ``hdr_valid`` to ``u_spine.u_dispatch.ready_q$_DFF_P_/D``
header_ready          128.7       149.1            +20.4        ``u_spine.u_dispatch.ready_q$_DFF_P_/QN`` to ``hdr_ready``
verdict_out           164.2       172.1            +7.9         ``u_spine.u_verdict.verdict_word[9]$_DFF_P_/QN`` to ``vrd_data[9]``
ack_out               120.3       62.6             -57.7        ``u_spine.u_ack.ack_data[96]$_DFF_P_/QN`` to ``ack_data[96]``
ack_ready             111.7       84.8             -26.9        ``ack_ready`` to ``u_spine.u_ack.u_out_gate.u_icg/ENA``
scan_in               145.3       146.4            +1.1         ``scan_in[10]`` to ``u_slice2/scan_in[2]``
scan_out              148.4       125.2            -23.2        ``u_slice0/scan_out[3]`` to ``scan_out[3]``
reset                 78.0        58.7             -19.3        ``rst_n`` to ``u_spine.u_ack.u_out_gate.u_icg/ENA``
slice_boundary        152.4       200.8            +48.4        ``u_slice2/thru_spine_res_valid`` to ``u_spine.u_verdict.u_arbiter.choice[2]$_DFF_P_/D``
scan_shift            472.2       502.0            +29.8        ``u_spine.u_ack.ack_data[96]$_DFF_P_/QN`` to ``u_spine.u_verdict.g_slice[3].u_fifo.g_entry[12].value[5]$_DFF_P_/SI``
spine_hash_dispatch   194.6       217.7            +23.1        ``u_spine.u_dispatch.hash_valid$_DFFE_PP_/QN`` to ``u_spine.u_dispatch.credit[7]$_DFF_P_/D``
verdict_merge         164.6       140.7            -23.9        ``u_spine.u_dispatch.hash_valid$_DFFE_PP_/QN`` to ``u_spine.u_verdict.u_arbiter.choice[4]$_DFF_P_/D``
ack_arbiter           110.1       68.7             -41.4        ``u_spine.u_ack.g_slice[3].u_fifo.read_ptr[1]$_DFFE_PP_/QN`` to ``u_spine.u_ack.ack_data[90]$_DFF_P_/D``
other                 545.1       470.9            -74.2        ``spine_rst_n$_DFF_P_/QN`` to ``slice_rst_n[0]$_DFF_P_/D``
====================  ==========  ===============  ===========  ====================================================================================================================

Changes, each with its reason and gain
--------------------------------------

#. **Tag store by file set.** ``rtl/wide/rdt_slice_tags.sv`` holds one ``rdt_sram_256x256`` (clock gate and the
   checks of the other wrappers) with way k at bits 64k+63 to 64k. 2.0's tag SRAMs stand in its pipeline's way
   loop, so ``scripts/wide_rtl.py`` writes the derivative's pipeline from 2.0's, with the four tag instances
   replaced by the store. Gain: 2.0's RTL is untouched, and ``make wide-rtl-check`` fails if the two drift.
#. **Own flow configuration.** ``scripts/variant_tree.py`` builds a tree of links in which the files of
   ``flow/wide/files.txt`` are the derivative's; 2.0's Makefile and stage scripts build it there. Gain: every
   file that 2.0 builds from is as at 55f1195, and 2.0's final DEF and GDS built at this release equal
   55f1195's (runs/closing_release_3_0.rst).
#. **SRAM row under the north edge.** All five macros in one row, mirrored so that pins face east and read data
   south; the tag macro east-most, its pin edge facing the lookup. Gain at placement: SRAM read to compare
   +66.8 ps (2.0: +19.9), and the row fills the reserved band, which has no M6 supply.
#. **No cells in the band.** A soft placement blockage over the band. Gain: IR 0.35%, from 2.13% (below).
#. **Budgets derived once.** From the derivative's first routed flat timing (``make wide-port-budgets``), the
   top's use and about 20 ps; on hops between two slices, the slice's own side its use and 20 ps and the
   partner's end the rest; no hold budget above 0 ps (shift mode's figure). Gain: ``make wide-port-budgets``
   meets every group in all four copies on every later build, with the budgets unchanged since the freeze.
#. **Top optimized against its share.** Every stage of the derivative's top after placement reads the slice as
   a budget view (``scripts/budget_view.py``): at SS its setup and late clock-to-output arcs, at FF its hold and
   early arcs are the budgets; pass-through pins keep their own arcs. Gain: the top's use stays inside each
   budget whatever the slice's own margin: at release the top meets its shares by +2.2 ps (SS setup) and
   +8.1 ps (FF hold), and every group has 18 to 22 ps of top margin in flat timing.
#. **Output hold by the top's reference.** Below. Gain: no padding beyond the SDC at the top's outputs.
#. **ECO slew margin.** The derivative's slice ECO always repairs, with 5% of each slew limit in hand. Gain:
   sign-off's electrical check passes (a hold cell read 327 ps against 320 before).

Attempts that failed
--------------------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Attempt
     - What happened
     - Next
   * - SRAM row on the south edge, turned by 180 degrees (pins east, read data north), outline frozen
     - Placement: SRAM read to compare +87.4 ps, merge loop +101.1 ps. Slice sign-off failed ``ir`` at 1.64%
       and ``clocks`` (port skew 58 ps, station registers far from the clock root): most logic stood in the
       band.
     - Row under the north edge
   * - Row under the north edge, cells allowed in the band east of the tag macro
     - Sign-off failed ``ir`` at 2.31% (16.2 mV at x 137, y 139), in the lookup beside the tag macro
     - Blockage east of the tag macro
   * - Blockage east of the tag macro only
     - Sign-off failed ``ir`` at 2.13%: the SRAM clock buffers and the clear-address registers sat in the band's
       channel beside the tag macro, by the macros' clock pins
     - Blockage over the whole band; passed at 0.35%
   * - Budgets at the top's use and 20 ps for every group alone
     - With the first budget views, the derivative's top missed by -348 ps (station output at its budget into
       the outer slice's own pin at its budget) and, with the pass-through pins on their own arcs, by -39 ps:
       each end of a slice-to-slice hop left the other slice's delay outside, and the rebuilt slice relaxed its
       station paths into its larger share
     - Hop pairs derived together
   * - Hold budgets of +20 ps on ``rst_n`` and ``scan_en``
     - A slice sign-off run missed hold in shift mode by 4.7 ps (``rst_n`` to ``reset``): the flow repairs hold
       in func only, and shift's port delays are 0
     - No hold budget above 0 ps
   * - Budget views with every arc at its budget at both corners
     - The top padded its paths from slice outputs for hold at SS too, where the budget's earliest output lies
       about 40 ps before the slice's own: 2,917 hold buffers at the top (2.0: 876); it passed sign-off so
       (commit 304ffb1 era, record replaced)
     - Setup at SS, hold at FF: 750
   * - Slice ECO as 2.0's (repairs only a miss)
     - Sign-off failed ``electrical``: ``hold3825/Y`` 0.327 ns against 0.32 in sign-off's extraction
     - ECO slew margin 5%

Tag macro pin access (WT-2)
---------------------------

Before the outline was fixed, the placed slice was routed with its hold repair (commit c64bd87, row on the
south edge) and ``make wide-pin-access`` read the result; it is read again on every routed slice. On the release
layout:

::

    u_pipeline.u_tag_store.u_tag.u_macro: 523 of 523 pins have an access point
    u_pipeline.u_tag_store.u_tag.u_macro: 503 of 503 connected signal pins reached by a wire on their layer;
        20 pins on a net of their own (unread outputs): rd_out[59..63], rd_out[123..127], rd_out[187..191],
        rd_out[251..255]
    u_pipeline.u_tag_store.u_tag.u_macro: 0 router violations within 5 um of the pin edge at x = 134.338 um
    PASS pin_access

The 20 pins on nets of their own are tag bits 59 to 63 of each way, which no lookup reads, as in 2.0's four tag
macros. The trial route gave the same counts (523 with access points, 503 reached, 0 violations) on the
south-edge floorplan.

Budgets
-------

Derived once, at commit 304ffb1, from the flat timing of the derivative's first routed build, and unchanged
since. ``make wide-port-budgets`` at release (the layouts above):

Every group is met in all four copies ("0 failed"). Top and slice margins as the script prints them; for hold the
"top uses" column is what the top gives.

.. list-table::
   :header-rows: 1

   * - Group
     - Check
     - Budget (ps)
     - Top uses (worst copy)
     - Slice meets
     - Top margin
     - Slice margin
   * - request
     - setup
     - 415
     - 288.4
     - 610.1
     - +22
     - +300
   * - request credit
     - setup
     - 620
     - 342.0
     - 673.1
     - +18
     - +313
   * - result valid
     - setup
     - 630
     - 457.0
     - 683.7
     - +18
     - +209
   * - result data
     - setup
     - 590
     - 208.2
     - 645.4
     - +22
     - +415
   * - acknowledgment valid
     - setup
     - 625
     - 501.3
     - 662.8
     - +19
     - +143
   * - acknowledgment data
     - setup
     - 550
     - 352.4
     - 571.2
     - +18
     - +201
   * - acknowledgment credit
     - setup
     - 415
     - 265.7
     - 649.2
     - +19
     - +364
   * - pass-through to outer in
     - setup
     - 185
     - 139.6
     - 592.0
     - +20
     - +432
   * - pass-through to outer out
     - setup
     - 410
     - 192.0
     - 517.1
     - +18
     - +307
   * - pass-through to spine in
     - setup
     - 280
     - 218.1
     - 447.2
     - +22
     - +207
   * - pass-through to spine valid out
     - setup
     - 435
     - 385.9
     - 652.3
     - +19
     - +247
   * - pass-through to spine data out
     - setup
     - 170
     - 107.8
     - 545.0
     - +22
     - +415
   * - reset and scan enable
     - setup
     - 380
     - 244.6
     - 638.3
     - +20
     - +373
   * - scan in
     - setup
     - 540
     - 514.7
     - 589.4
     - +20
     - +54
   * - scan out
     - setup
     - 595
     - 589.8
     - 643.1
     - +20
     - +33
   * - request
     - hold
     - -5
     - -22.7
     - 24.3
     - +19
     - +28
   * - request credit
     - hold
     - 0
     - -15.4
     - 21.6
     - +22
     - +15
   * - result valid
     - hold
     - 0
     - -12.7
     - 26.1
     - +21
     - +18
   * - result data
     - hold
     - 0
     - -27.6
     - 18.1
     - +18
     - +28
   * - acknowledgment valid
     - hold
     - -5
     - -25.4
     - 14.3
     - +19
     - +20
   * - acknowledgment data
     - hold
     - -35
     - -47.4
     - -17.5
     - +22
     - +7
   * - acknowledgment credit
     - hold
     - 0
     - -24.4
     - 32.8
     - +18
     - +39
   * - pass-through to outer in
     - hold
     - -10
     - -33.0
     - 20.4
     - +20
     - +33
   * - pass-through to outer out
     - hold
     - -5
     - -68.7
     - 28.1
     - +18
     - +79
   * - pass-through to spine in
     - hold
     - -10
     - -26.5
     - 24.3
     - +19
     - +31
   * - pass-through to spine valid out
     - hold
     - -10
     - -26.1
     - 8.3
     - +18
     - +16
   * - pass-through to spine data out
     - hold
     - -40
     - -55.0
     - -21.0
     - +19
     - +15
   * - reset and scan enable
     - hold
     - 0
     - -27.1
     - 28.6
     - +19
     - +37
   * - scan in
     - hold
     - -25
     - -44.9
     - -2.9
     - +22
     - +20
   * - scan out
     - hold
     - -10
     - -24.5
     - 14.8
     - +20
     - +19

No budget moved after the freeze. The derivation's first pass was replaced before the freeze, for the hop pairs
and the hold ceiling (attempts above).

Top outputs' hold (item settled register by register)
-----------------------------------------------------

2.0 lowers every top output's minimum delay by 30 ps for hold repair (``OUTPUT_HOLD_SHIFT``), because flat timing
read an output 8 ps inside the top as -4.1 ps. The derivative's flat timing lists each output with its launching
register, that register's clock arrival and the hold slack at FF (``scripts/flat_timing.tcl``, the ``.outputs``
file beside each session), under two references for the top SDC's mean clock arrival: every register of the flat
design (2.0's flat timing) or the top's own registers (as sign-off takes it at the top, where each slice is a
block). The reports are in runs/wide/, from the derivative's layouts of commit c64bd87 (2.0's budgets, before the
budget views):

.. list-table::
   :header-rows: 1

   * - Top build
     - Reference
     - Reference register at FF
     - Least output hold
     - Hold buffers (before outputs / all)
   * - ``OUTPUT_HOLD_SHIFT`` 30
     - every register
     - ``u_slice0/u_coalesce.g_entry[0].key[4]``
     - +9.8 ps, ``ack_data[74]``
     - 89 / 721
   * - ``OUTPUT_HOLD_SHIFT`` 30
     - top's own
     - ``u_spine.u_verdict.g_slice[1].u_fifo.write_ptr[3]``
     - +36.2 ps, ``ack_data[74]``
     - 89 / 721
   * - ``OUTPUT_HOLD_SHIFT`` 0
     - every register
     - ``u_slice0/u_coalesce.g_entry[0].key[4]``
     - -5.0 ps, ``scan_out[16]`` (from ``slice_rst_n[1]``)
     - 0 / 631
   * - ``OUTPUT_HOLD_SHIFT`` 0
     - top's own
     - ``u_spine.u_ack.g_slice[2].u_fifo.g_entry[6].value[74]``
     - +20.1 ps, ``scan_out[16]``
     - 0 / 631

Every output is launched by a spine register at 288 to 303 ps of clock arrival. With every register counted, the
reference falls on a register inside ``u_slice0``, 26 ps later at FF than the top's own; that is the whole of the
difference between the two references for every output. The hold need at the pins under the top's SDC, as
sign-off times it, is met without padding, so the reference is corrected (``FLAT_TOP_REFERENCE=top``, the
derivative's flat timing) and the padding goes. At release the derivative's top has 12 hold buffers in series
before its output ports and 750 in all (2.0: 137 and 876), and flat timing with the top's reference gives its least output hold as +28.6 ps (``scan_out[19]``, runs/wide/output_hold_release.txt).

Layout pictures
---------------

Slice placed and routed, top as merged GDS, of the release layouts:

.. image:: ../doc/images/wide/rdt_slice_placed.png
.. image:: ../doc/images/wide/rdt_slice_routed.png
.. image:: ../doc/images/wide/plaster_rdt_gds.png

Sign-off excerpts
-----------------

doc/signoff/rdt_slice_wide.txt and doc/signoff/plaster_rdt_wide.txt (``scripts/signoff_excerpt.py``).
