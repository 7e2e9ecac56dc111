.. ============================================================================
.. r09_outline_closure.rst : 2.5:1 outline, clock transition limit, closure
.. ============================================================================

====================================================
r09 The 2.5:1 outline, clock transitions and closure
====================================================

1 Run
=====

r09 is the layout of the 2.5:1 outline: the ORFS flow and the ECO stage
of commit 4a4d165, with the RTL of that commit (the arbiter's bank order
changed, see section 5). The flow took 3 minutes 37 seconds from the
synthesized netlist to the ECO's GDS on four threads. Its figures come from
``make project-checks`` (the clock tree by the router's timer, one corner a
session) and from the sign-off command, as each table says.

2 Outline
=========

The floorplan had snapped the core's height up and derived its width from
it, which put the die at 332.64 x 138.24 um, 2.41:1. It now takes, of the
outlines on the 2.16 um grid within half a point of 54%, the one whose die
is nearest 2.5:1. The floorplan check measures the die and admits
2.5 ± 0.01. On the old outline it fails:

.. code-block:: text

   pass  utilization at the start 53.7% (target 54 +- 2)
   FAIL  die 332.64 x 138.24 um, aspect 2.4062 (target 2.5 +- 0.01), core 328.32 x 133.92 um

The plan of r09, whose netlist has 100 um2 more cells than the frozen one
(53.8% on the same outline):

.. code-block:: text

   cells (synthesized)         8624.9 um2
   core                    334.80 x 131.76 um
   die                     339.12 x 136.08 um
   utilization                   54.0 %
   macro row               x 20.00 to 243.52, y 49.38 to 133.92 um
   band under the row           47.22 um
   east of the row              93.44 um

3 Clock transitions
===================

The constraints now set a transition limit of 80 ps on every clock path,
derived in Emuwren-ORD specification, section 11.2. On r08 the router's
timer read 98.2 ps at SS (90.8 ps at TT) at the input of a level-3 buffer
and 97.6 ps at an egress gate's clock pin, on a leaf net of 169 um that
carried 14 gates and buffers, and up to 82.8 ps at the far leaves of the
window's gated roots (nets of 190 to 240 um from a buffer beside the gate
at one end of the window). On the new outline the first tree read 84.6 ps
at SS and 369.8 ps of insertion.

Each attempt below was judged on the routed layout after the ECO stage by
``make check-clock-tree`` (SS, mode_a; setup from the router's timer).
Tries a to g ran on the RTL of 6a07bd5, h and i on the changed arbiter of
section 5, which moved the placement too.

.. list-table::
   :header-rows: 1
   :widths: 4 46 12 10 12 10

   * - Try
     - Change after the tree is built
     - Insertion (ps)
     - Skew (ps)
     - Worst slew (ps)
     - Setup (ps)
   * - a
     - wide rule (5 times the least width) on 42 tree nets over 100 um
     - 369.8
     - 53.5
     - 84.6
     - n/r
   * - b
     - driver of each net over 100 um copied, halves of the loads split
     - 399.9
     - 78.3
     - 124.1
     - n/r
   * - c
     - far loads of nets over 100 um behind 72 repeaters
     - 386.3
     - 59.1
     - 75.2
     - +25.6
   * - d
     - drivers of nets over 100 um moved to the middle of their loads
     - 379.7
     - 66.8
     - 92.8
     - +9.5
   * - e
     - c, with the 38 clock gates on a tree of their own: feeder, hub at
       the gates' centroid, groups of 12; repeaters only for two or more far
       loads
     - 356.7
     - 53.1
     - 74.8
     - +21.8
   * - f
     - e with trunk nets on M6 and M7, a BUFx6f feeder, and repeaters only
       on nets over 150 um
     - 352.9
     - 59.4
     - 74.0
     - -1.7
   * - g
     - f with the SRAMs' buffers on a BUFx24, and a BUFx12f feeder
     - 365.6
     - 66.9
     - 73.6
     - +29.4
   * - h
     - f with each SRAM started one level up through a BUFx6f beside its
       leaf's driver, a BUFx12f feeder and groups of 8 gates (r09)
     - 345.2
     - 55.9
     - 79.7
     - +28.1
   * - i
     - h with the gated roots moved to the middle of their leaves
     - 382.4
     - 89.4
     - 104.9
     - +25.1

Taking the gates off the register tree removed a whole tree above each
gated register: the builder had balanced the gates with the flops. The
SRAMs were the latest sinks once the gates were off (352.9 ps in f) because
their last stage climbs a pin channel, and starting them a level higher put
them 15 ps before the flops. A bound of 40 ps on the builder's skew
(``-max_skew``) left 354.5 ps and a slew of 83.4 ps, and was dropped.

The clock check of r09:

.. code-block:: text

   PASS clock slew mode_a fast: 70.4 ps at clkbuf_leaf_0_u_window__07035_/A, limit 80, 0 pins over
   PASS ck_core skew mode_a slow: 55.9 ps over 12893 pins (289.3 to 345.2), limit 80
   PASS ck_core insertion mode_a slow: 345.2 ps at u_window.g_entry[2].word[81]$_DFF_P_/CLK, limit 350
   PASS clock slew mode_a slow: 79.7 ps at clkbuf_leaf_0_u_window__07035_/A, limit 80, 0 pins over
   PASS clock slew mode_a typical: 72.3 ps at clkbuf_leaf_0_u_window__07035_/A, limit 80, 0 pins over
   PASS ck_core skew mode_b slow: 55.9 ps over 12893 pins (288.7 to 344.5), limit 80
   PASS ck_core insertion mode_b slow: 344.5 ps at u_window.g_entry[2].word[81]$_DFF_P_/CLK, limit 350
   PASS clock slew mode_b slow: 79.7 ps at clkbuf_leaf_0_u_window__07035_/A, limit 80, 0 pins over
   PASS clock slew shift fast: 70.4 ps at clkbuf_leaf_0_u_window__07035_/A, limit 80, 0 pins over
   PASS clock slew shift slow: 79.7 ps at clkbuf_leaf_0_u_window__07035_/A, limit 80, 0 pins over
   PASS clock slew shift typical: 72.3 ps at clkbuf_leaf_0_u_window__07035_/A, limit 80, 0 pins over
   PASS mode difference mode_a to mode_b slow: -0.6 ps at u_rob.g_bank[7].u_bank.request_word[0]$_DFFE_PP_/CLK, limit 25

The insertion margin at SS is 4.8 ps and the slew margin 0.3 ps by the
router's timer. The sign-off command's own reading is in section 6.

4 Timing after the tree
=======================

The ECO stage, by the router's own extraction, repaired two hold ends of
mode_a at FF and one of shift:

.. code-block:: text

   mode_a routed         setup slow  28.1 ps  hold slow 20.1 ps  setup fast 213.1 ps  hold fast -4.4 ps
   mode_a after round 1  setup slow  28.1 ps  hold slow 29.7 ps  setup fast 205.9 ps  hold fast 10.5 ps
   mode_b routed         setup slow 144.1 ps  hold slow 29.7 ps  setup fast 320.3 ps  hold fast 10.5 ps
   shift routed          setup slow 403.8 ps  hold slow 16.7 ps  setup fast 451.7 ps  hold fast  3.0 ps
   shift after round 1   setup slow 403.8 ps  hold slow 29.7 ps  setup fast 451.7 ps  hold fast 10.5 ps

The worst endpoints of each class below are taken from the sign-off command's
timing reports (``timing/MODE/CORNER/sta.tsv`` of its slack check, one
corner loaded a session) on the r09 layout, by the endpoint's and
startpoint's names. Slack is in ps; a hold end on ``SI`` is a scan hop,
which is timed for hold in every mode.

.. code-block:: text

   mode_a SS setup switch                    350.7 ps  u_clock_switch.u_g5_grant_sync.q$_DFF_P_/QN -> u_clock_switch.u_g5_ack_sync.first$_DFF_P_/D
   mode_a SS setup release ready              46.3 ps  rel1_ready -> u_egress.g_lane[1].u_skid_gate.u_icg/ENA
   mode_a SS setup acknowledges               56.7 ps  u_egress.ack_data[2]$_DFF_P_/QN -> u_visibility.apply_amount[4]$_DFF_P_/D
   mode_a SS setup ingress ports              51.0 ps  rp2_valid -> g_port[2].u_port.slot_word[0][101]$_DFFE_PP_/D
   mode_a SS setup reorder-buffer reads       52.1 ps  u_rob.g_bank[2].u_bank.selected[1]$_DFF_P_/QN -> u_rob.data_map_write[1]$_DFF_P_/D
   mode_a SS setup reorder-buffer writes      77.9 ps  u_rob.sweep$_DFFE_PP_/QN -> u_rob.g_bank[5].u_bank.u_high.u_macro/addr_in[1]
   mode_a SS setup pick and column clear      36.5 ps  u_visibility.apply_group[5]$_DFF_P_/QN -> u_window.own_block[10]$_DFF_P_/D
   mode_a SS setup other                      75.8 ps  u_rob.data_seq[4]$_DFF_P_/QN -> u_rob.xfer_word[256]$_DFF_P_/D
   mode_a SS hold  switch                     36.7 ps  u_clock_switch.u_por_sync.u_sync.q$_DFF_P_/QN -> u_clock_switch.u_por_sync.reset$_DFF_P_/D
   mode_a SS hold  release ready              88.0 ps  rel0_ready -> u_egress.skid_valid[1]$_SDFF_PP0_/D
   mode_a SS hold  acknowledges               36.3 ps  u_egress.ack_data[12]$_DFF_P_/QN -> u_visibility.apply_group[0]$_DFF_P_/SI
   mode_a SS hold  ingress ports              31.0 ps  g_port[1].u_port.slot_word[0][138]$_DFFE_PP_/QN -> g_port[1].u_port.slot_word[0][134]$_DFFE_PP_/SI
   mode_a SS hold  reorder-buffer reads       46.5 ps  u_config.pending_shift[0]$_DFFE_PP_/QN -> u_rob.data_word[233]$_DFF_P_/SI
   mode_a SS hold  reorder-buffer writes      96.2 ps  u_rob.g_bank[2].u_bank.request_word[151]$_DFFE_PP_/QN -> u_rob.g_bank[2].u_bank.u_high.u_macro/wd_in[23]
   mode_a SS hold  pick and column clear      31.7 ps  u_window.g_entry[21].word[143]$_DFF_P_/QN -> u_window.g_entry[21].attr[3]$_DFF_P_/SI
   mode_a SS hold  other                      29.5 ps  u_rob.launch_seq[1]$_DFF_P_/QN -> u_rob.launch_seq[0]$_DFF_P_/SI
   mode_a FF setup switch                    432.5 ps  u_clock_switch.u_g5_grant_sync.q$_DFF_P_/QN -> u_clock_switch.u_g5_ack_sync.first$_DFF_P_/D
   mode_a FF setup release ready             214.1 ps  rel1_ready -> u_egress.g_lane[1].u_skid_gate.u_icg/ENA
   mode_a FF setup acknowledges              288.1 ps  ack1_data[4] -> u_egress.ack_data[16]$_DFF_P_/D
   mode_a FF setup ingress ports             306.5 ps  rp2_valid -> g_port[2].u_port.slot_word[0][101]$_DFFE_PP_/D
   mode_a FF setup reorder-buffer reads      402.5 ps  u_rob.g_bank[1].u_bank.u_low.u_macro/rd_out[25] -> u_rob.data_map_write[1]$_DFF_P_/D
   mode_a FF setup reorder-buffer writes     453.6 ps  u_rob.launch_seq[2]$_DFF_P_/QN -> u_rob.g_bank[6].u_bank.u_low.u_macro/ce_in
   mode_a FF setup pick and column clear     444.3 ps  scan_in[16] -> u_window.g_entry[2].word[68]$_DFF_P_/SI
   mode_a FF setup other                     444.5 ps  scan_in[7] -> u_rob.g_bank[3].u_bank.request_word[121]$_DFFE_PP_/SI
   mode_a FF hold  switch                     11.7 ps  u_clock_switch.u_por_sync.u_sync.q$_DFF_P_/QN -> u_clock_switch.u_por_sync.reset$_DFF_P_/D
   mode_a FF hold  release ready              34.9 ps  rel0_ready -> u_egress.skid_valid[0]$_SDFF_PP0_/D
   mode_a FF hold  acknowledges               11.8 ps  u_visibility.apply_amount[1]$_DFF_P_/QN -> u_visibility.apply_amount[6]$_DFF_P_/SI
   mode_a FF hold  ingress ports              11.5 ps  g_port[1].u_port.slot_word[0][138]$_DFFE_PP_/QN -> g_port[1].u_port.slot_word[0][134]$_DFFE_PP_/SI
   mode_a FF hold  reorder-buffer reads       11.1 ps  u_rob.g_bank[2].u_bank.request_word[107]$_DFFE_PP_/QN -> u_rob.data_seq[1]$_DFF_P_/SI
   mode_a FF hold  reorder-buffer writes      11.8 ps  u_rob.g_bank[2].u_bank.request_word[148]$_DFFE_PP_/QN -> u_rob.g_bank[2].u_bank.u_high.u_macro/wd_in[20]
   mode_a FF hold  pick and column clear      10.6 ps  u_window.g_entry[23].attr[3]$_DFF_P_/QN -> u_window.g_entry[23].attr[4]$_DFF_P_/SI
   mode_a FF hold  other                      10.1 ps  u_rob.launch_seq[1]$_DFF_P_/QN -> u_rob.launch_seq[0]$_DFF_P_/SI
   mode_b SS setup switch                    350.7 ps  u_clock_switch.u_g5_grant_sync.q$_DFF_P_/QN -> u_clock_switch.u_g5_ack_sync.first$_DFF_P_/D
   mode_b SS setup release ready             161.3 ps  rel1_ready -> u_egress.g_lane[1].u_skid_gate.u_icg/ENA
   mode_b SS setup acknowledges              257.6 ps  ack1_data[4] -> u_egress.ack_data[16]$_DFF_P_/D
   mode_b SS setup ingress ports             201.0 ps  rp2_valid -> g_port[2].u_port.slot_word[0][101]$_DFFE_PP_/D
   mode_b SS setup reorder-buffer reads      302.1 ps  u_rob.g_bank[2].u_bank.selected[1]$_DFF_P_/QN -> u_rob.data_map_write[1]$_DFF_P_/D
   mode_b SS setup reorder-buffer writes     327.9 ps  u_rob.sweep$_DFFE_PP_/QN -> u_rob.g_bank[5].u_bank.u_high.u_macro/addr_in[1]
   mode_b SS setup pick and column clear     286.5 ps  u_visibility.apply_group[5]$_DFF_P_/QN -> u_window.own_block[10]$_DFF_P_/D
   mode_b SS setup other                     325.8 ps  u_rob.data_seq[4]$_DFF_P_/QN -> u_rob.xfer_word[256]$_DFF_P_/D
   mode_b SS hold  switch                     36.7 ps  u_clock_switch.u_por_sync.u_sync.q$_DFF_P_/QN -> u_clock_switch.u_por_sync.reset$_DFF_P_/D
   mode_b SS hold  release ready              88.0 ps  rel0_ready -> u_egress.skid_valid[1]$_SDFF_PP0_/D
   mode_b SS hold  acknowledges               36.3 ps  u_egress.ack_data[12]$_DFF_P_/QN -> u_visibility.apply_group[0]$_DFF_P_/SI
   mode_b SS hold  ingress ports              31.0 ps  g_port[1].u_port.slot_word[0][138]$_DFFE_PP_/QN -> g_port[1].u_port.slot_word[0][134]$_DFFE_PP_/SI
   mode_b SS hold  reorder-buffer reads       46.5 ps  u_config.pending_shift[0]$_DFFE_PP_/QN -> u_rob.data_word[233]$_DFF_P_/SI
   mode_b SS hold  reorder-buffer writes      96.2 ps  u_rob.g_bank[2].u_bank.request_word[151]$_DFFE_PP_/QN -> u_rob.g_bank[2].u_bank.u_high.u_macro/wd_in[23]
   mode_b SS hold  pick and column clear      31.7 ps  u_window.g_entry[21].word[143]$_DFF_P_/QN -> u_window.g_entry[21].attr[3]$_DFF_P_/SI
   mode_b SS hold  other                      29.5 ps  u_rob.launch_seq[1]$_DFF_P_/QN -> u_rob.launch_seq[0]$_DFF_P_/SI
   mode_b FF setup switch                    432.5 ps  u_clock_switch.u_g5_grant_sync.q$_DFF_P_/QN -> u_clock_switch.u_g5_ack_sync.first$_DFF_P_/D
   mode_b FF setup release ready             329.1 ps  rel1_ready -> u_egress.g_lane[1].u_skid_gate.u_icg/ENA
   mode_b FF setup acknowledges              403.1 ps  ack1_data[4] -> u_egress.ack_data[16]$_DFF_P_/D
   mode_b FF setup ingress ports             456.5 ps  rp2_valid -> g_port[2].u_port.slot_word[0][101]$_DFFE_PP_/D
   mode_b FF setup reorder-buffer reads      652.5 ps  u_rob.g_bank[1].u_bank.u_low.u_macro/rd_out[25] -> u_rob.data_map_write[1]$_DFF_P_/D
   mode_b FF setup reorder-buffer writes     703.6 ps  u_rob.launch_seq[2]$_DFF_P_/QN -> u_rob.g_bank[6].u_bank.u_low.u_macro/ce_in
   mode_b FF setup pick and column clear     594.3 ps  scan_in[16] -> u_window.g_entry[2].word[68]$_DFF_P_/SI
   mode_b FF setup other                     594.5 ps  scan_in[7] -> u_rob.g_bank[3].u_bank.request_word[121]$_DFFE_PP_/SI
   mode_b FF hold  switch                     11.7 ps  u_clock_switch.u_por_sync.u_sync.q$_DFF_P_/QN -> u_clock_switch.u_por_sync.reset$_DFF_P_/D
   mode_b FF hold  release ready              34.9 ps  rel0_ready -> u_egress.skid_valid[0]$_SDFF_PP0_/D
   mode_b FF hold  acknowledges               11.8 ps  u_visibility.apply_amount[1]$_DFF_P_/QN -> u_visibility.apply_amount[6]$_DFF_P_/SI
   mode_b FF hold  ingress ports              11.5 ps  g_port[1].u_port.slot_word[0][138]$_DFFE_PP_/QN -> g_port[1].u_port.slot_word[0][134]$_DFFE_PP_/SI
   mode_b FF hold  reorder-buffer reads       11.1 ps  u_rob.g_bank[2].u_bank.request_word[107]$_DFFE_PP_/QN -> u_rob.data_seq[1]$_DFF_P_/SI
   mode_b FF hold  reorder-buffer writes      11.8 ps  u_rob.g_bank[2].u_bank.request_word[148]$_DFFE_PP_/QN -> u_rob.g_bank[2].u_bank.u_high.u_macro/wd_in[20]
   mode_b FF hold  pick and column clear      10.6 ps  u_window.g_entry[23].attr[3]$_DFF_P_/QN -> u_window.g_entry[23].attr[4]$_DFF_P_/SI
   mode_b FF hold  other                      10.1 ps  u_rob.launch_seq[1]$_DFF_P_/QN -> u_rob.launch_seq[0]$_DFF_P_/SI

In shift, setup is met by 5.4 ns or more outside the switch, and the hold
ends are those of mode_a:

.. code-block:: text

   shift  SS setup switch                    404.9 ps  por_n -> u_core_reset.u_sync.first$_DFF_P_/D
   shift  SS hold  switch                     36.7 ps  u_clock_switch.u_por_sync.u_sync.q$_DFF_P_/QN -> u_clock_switch.u_por_sync.reset$_DFF_P_/D
   shift  SS hold  release ready              88.0 ps  rel0_ready -> u_egress.skid_valid[1]$_SDFF_PP0_/D
   shift  SS hold  acknowledges               36.3 ps  u_egress.ack_data[12]$_DFF_P_/QN -> u_visibility.apply_group[0]$_DFF_P_/SI
   shift  SS hold  ingress ports              31.0 ps  g_port[1].u_port.slot_word[0][138]$_DFFE_PP_/QN -> g_port[1].u_port.slot_word[0][134]$_DFFE_PP_/SI
   shift  SS hold  reorder-buffer reads       46.5 ps  u_config.pending_shift[0]$_DFFE_PP_/QN -> u_rob.data_word[233]$_DFF_P_/SI
   shift  SS hold  reorder-buffer writes      96.2 ps  u_rob.g_bank[2].u_bank.request_word[151]$_DFFE_PP_/QN -> u_rob.g_bank[2].u_bank.u_high.u_macro/wd_in[23]
   shift  SS hold  pick and column clear      31.7 ps  u_window.g_entry[21].word[143]$_DFF_P_/QN -> u_window.g_entry[21].attr[3]$_DFF_P_/SI
   shift  SS hold  other                      29.5 ps  u_rob.launch_seq[1]$_DFF_P_/QN -> u_rob.launch_seq[0]$_DFF_P_/SI
   shift  FF setup switch                    452.3 ps  por_n -> u_core_reset.u_sync.first$_DFF_P_/D
   shift  FF hold  switch                     11.7 ps  u_clock_switch.u_por_sync.u_sync.q$_DFF_P_/QN -> u_clock_switch.u_por_sync.reset$_DFF_P_/D
   shift  FF hold  release ready              34.9 ps  rel0_ready -> u_egress.skid_valid[0]$_SDFF_PP0_/D
   shift  FF hold  acknowledges               11.8 ps  u_visibility.apply_amount[1]$_DFF_P_/QN -> u_visibility.apply_amount[6]$_DFF_P_/SI
   shift  FF hold  ingress ports              11.5 ps  g_port[1].u_port.slot_word[0][138]$_DFFE_PP_/QN -> g_port[1].u_port.slot_word[0][134]$_DFFE_PP_/SI
   shift  FF hold  reorder-buffer reads       11.1 ps  u_rob.g_bank[2].u_bank.request_word[107]$_DFFE_PP_/QN -> u_rob.data_seq[1]$_DFF_P_/SI
   shift  FF hold  reorder-buffer writes      11.8 ps  u_rob.g_bank[2].u_bank.request_word[148]$_DFFE_PP_/QN -> u_rob.g_bank[2].u_bank.u_high.u_macro/wd_in[20]
   shift  FF hold  pick and column clear      10.6 ps  u_window.g_entry[23].attr[3]$_DFF_P_/QN -> u_window.g_entry[23].attr[4]$_DFF_P_/SI
   shift  FF hold  other                      10.1 ps  u_rob.launch_seq[1]$_DFF_P_/QN -> u_rob.launch_seq[0]$_DFF_P_/SI

What limits each class, and what would be tried next:

* Pick and column clear (+36.5 ps, mode_a SS), the block's worst path: the
  visibility tracker's registered group apply drives the window's write hold
  across 32 entries, from the tracker in the north-east corner. Next: place
  the tracker's apply registers beside the window's hold logic, and open
  SLVT to these cones (5.7% of cells are SLVT against 25% allowed).
* Ingress ports (+51.0 ps): ``rp2_valid`` fans out to the slot enables of
  a 160-bit word within the 400 ps input budget. Next: a register copy of the
  enable tree per slot word.
* Release ready (+46.3 ps): ``rel1_ready`` reaches the skid gate's enable
  within the 550 ps budget; the ready drives the load enables directly
  (design-review row R2). Next: place the lane's gates at the east edge.
* Acknowledges (+56.7 ps): the acknowledge register to the tracker's count
  apply crosses the east region. Next: move the apply adder beside the
  acknowledge registers.
* Reorder-buffer reads (+52.1 ps) and writes (+77.9 ps): the AND-OR read bus
  across the band and the address wires up the pin channels, both timed
  with the SRAMs' typical view and a 10% derate. Next: a better SRAM view
  before any change.
* Switch: the crossings are bounded at 500 ps and meet by 350 ps.
* Hold: +10.1 ps at FF on scan hops, the margin the flow repairs to.

The scan enable's change between shift and capture is timed in no mode.
Every sign-off mode holds ``scan_en`` by case analysis (0 in mode_a and
mode_b, 1 in shift), as Emuwren-ORD specification, section 7.1, defines the
modes, and there is no capture mode, so no path starts at a ``scan_en`` edge.
The flow leaves ``scan_en`` free with a whole mode_a period, so its buffer tree
(65 loads at most a net) was built and repaired to 1.0 GHz, but that is not
a sign-off.

5 Arbiter
=========

The testbench's round-robin case measured 13 edges for an unblocked head
(seq 0xd03 on port 1) that lost bank 3 to a younger header on port 0 taken
at the same edge. The bank then stayed closed for three cycles, against the
interface's bound of 12. The arbiter now gives a bank to the offered head
nearest the commit pointer, and keeps round robin between banks. The bench
then measured at most 10 edges. Synthesis grew from 57,044 to 58,113
cells, and the synthesis tool's estimate of the arbitration stage fell from
+42.1 to -7.1 ps. Placement and repair closed it (section 4).

6 IR drop and power
===================

The sign-off command's ir check (static, sources where the parent's M8
straps at y = 20, 70 and 120 um cross the M7 supply straps, 93 points a rail)
and its power check (workload, mode_a, TT) read, on the release run:

.. code-block:: text

   drop/VDD  1.6836 % (at most 3), 11.8 mV at u_rob.g_bank[3].u_bank.u_high.u_macro (82.858, 113.088)
   drop/VSS  1.666 % (at most 3), 11.7 mV at u_rob.g_bank[2].u_bank.u_high.u_macro (82.858, 70.176)
   total     111.6 mW on the run test=workload, mode mode_a, corner TT

The worst drop of each rail lies on the supply pins of a 256x32 macro in the
west half of the row (bank 3 for VDD, bank 2 for VSS), and the macros draw
71% of the power. The power by group from the power check's figures:

==================  ========
Group               Power
==================  ========
SRAM macros         79.6 mW
sequential cells    12.5 mW
combinational       14.1 mW
clock tree          5.5 mW
total               111.6 mW
leakage, included   2.1 mW
==================  ========

Emuwren-ORD specification, section 11.1, estimated 76 mW: 33.6 mW for the
macros and 42 mW for the logic and the tree. The difference lies in the
macros, whose typical Liberty gives 79.6 mW at the workload's access rates.
The logic and the tree take 32.0 mW. The section now holds the measured
figures with 2% for glitch power, 114 mW. Both figures rest on the SRAMs'
typical-only views and are estimates.

7 DRC draws
===========

The sign-off command's drc check runs the deck on 96 of the die's 476
windows of about 10 x 10 um, drawn by its seed. Besides the release run's
own draw (seed 0), the check ran on the r09 layout (the same DEF, byte for
byte) with seeds 1 to 9, each with its own output folder and four cores:

========  ==========  ==============================  ========================
Seed      Result      Markers of stock-block rules    Windows new / in all
========  ==========  ==============================  ========================
0         pass        68,486 in 14 rules               95 / 95 (20.0%)
1         pass        63,660 in 12 rules               53 / 148 (31.1%)
2         pass        68,536 in 14 rules               27 / 175 (36.8%)
3         pass        64,714 in 12 rules               23 / 198 (41.6%)
4         pass        66,022 in 13 rules               18 / 216 (45.4%)
5         pass        65,553 in 13 rules               15 / 231 (48.5%)
6         pass        64,247 in 12 rules               19 / 250 (52.5%)
7         pass        64,644 in 14 rules               9 / 259 (54.4%)
8         pass        65,725 in 13 rules               5 / 264 (55.5%)
9         pass        65,236 in 11 rules               6 / 270 (56.7%)
========  ==========  ==============================  ========================

Every draw passed. A window is placed here by the middle of the small shapes
of its clipped GDS, so the counts can be one or two short. The map below
shows the windows checked (``+`` once, ``#`` more than once), north at the
top, west on the left:

.. code-block:: text

   ..+.+..++............+..+..+......
   +#......+.....+.+..+....#....+....
   ##.....+...+........#.+.+....+#+#.
   +#.+........+.+#...+.+..+....#####
   ##.+...+.......#.....+..#.#######.
   ##.++......#.++.......+++#########
   ##.....#...++..#+..+....+#########
   ##++..+.+.++..+.++......##########
   ##........#+..#+.#......#########.
   #################################.
   #####+.##########################+
   +###+...+#.+####.###############.+
   ####........+################+##.+
   +++..+...+.++############+##+.....

The draws fall on windows with standard cells. The windows left unchecked
lie over the macro row, where the layout holds the macros' black boxes (their
LEF pins only), the pin channels' wires and the grid, and over the empty rows
in the south-west, which hold fill and taps. Seeds 7 to 9 added 9, 5 and 6
windows, so the draws had converged on the windows with cells, and the check
was stopped at 270 of 476 windows (56.7%). The windows over the macro row
have not been checked by the deck.

8 Release run
=============

``make signoff SIGNOFF_RELEASE=1 SIGNOFF_JOBS=8`` ran once, uninterrupted,
on a clean clone of commit 4a4d165 with an empty build folder, the locked
limits beside it and an empty environment apart from the tool paths. It rebuilt
the layout from the RTL (the ECO DEF equal byte for byte to the one of the
runs above), emptied the command's output folder, ran the whole sign-off
command with the release bars, the project checks, the hand-off package and
its constraints checks, and ended with exit 0 after 67 minutes 56 seconds.
Lines of the command's report:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1525 s
   PASS  ir           2 of 2 items passed, 1185 s
   PASS  electrical   19 of 19 items passed, 1006 s
   PASS  slack        54 of 54 items passed, 1009 s
   PASS  clocks       15 of 15 items passed, 3567 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... setup_slack_ns=0.036511 hold_slack_ns=0.010073 power_mw=111.63 die_area_um2=46147
   SIGNOFF PASS emuwren_ord: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   clocks  port_skew/mode_a/SS/ck_core  0.020485 ns (at most 0.05), 0 of 2352 port registers over
   clocks  slew/mode_a/TT               45.928 ps (at most 60), u_clock_switch.por_age[4]$_DFF_P_/CLK
   goals   bench_release_per_cycle      2 (at least 1.95)
   goals   bench_max_unblocked_latency_cycles  10 (at most 12)
   goals   die_area_um2                 46147 (at most 46300)
   electrical  port_buffers             0 ports meet logic with no buffer or pad between
   slack   setup/mode_a/SS              0.036511 ns, u_visibility.apply_group[5]$_DFF_P_/QN to u_window.own_block[10]$_DFF_P_/D
   slack   hold/mode_a/FF               0.010073 ns, u_rob.launch_seq[1]$_DFF_P_/QN to u_rob.launch_seq[0]$_DFF_P_/SI

The project checks that followed passed: the clock tree (section 3), SLVT
5.7% of 79,068 cells, utilization 57.4%, scan shift of 32 chains, the reset
simulation, the clock switch on the RTL and at SS and FF, the pin order
(and its failures on two swapped copies), the IR source points, the package
and its constraints in a plain timer (and their failures on two broken
copies). The frozen, antenna, rebuilt, levels and faults checks had nothing
to judge: nothing is frozen, the kit has no antenna rules, no view is
rebuilt, no macro is a hardened block, and no fault is listed.

``signoff/pending`` is empty. The antenna rules are not checked, because
the kit has none, and the SRAMs are black boxes to DRC and LVS.
