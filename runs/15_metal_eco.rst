Metal-only ECO of release 1.2: CONTROL bit 2 on spare cells
============================================================

Release 1.2 adds CONTROL bit 2 (``train_disable``): a flush that transfers
while the bit is set starts no training. The RTL change is
``eco/train_disable.patch``. It goes into the base layers of run 14, which
were built from the release 1.1 RTL with 35 spare islands, by reconnecting
spare cells and routing on M5 and below. No cell is added, removed, moved or
resized.

This run was made in a clean clone of commit ba5c547 (the ECO flow of
48ca76c) with the base layout of run 14 (commit 85605e2) copied into
``build/base``. ``make synth`` gave the netlist of the new RTL,
``make metal-eco`` wrote ``build/eco/final``, and the sign-off command ran
``--only frozen,equiv,rtl,drc,lvs,slack -j 4`` on it. The whole ECO stage
takes about two minutes on four threads. Three runs of the stage on the same
base, the last at 27c94ae, which only reorders the stage's file writes,
wrote the same final DEF. The base that run 14's sign-off rebuilt in a clean
clone from an empty build folder has the same DEF as the one used here.

The patch
---------

The new RTL differs from the base in two registers and in the next state of
``train_pending``, ``flush_valid``, ``dispatch.disp_ready`` and
``axi_rdata[2]``, which the two synthesized netlists show register by
register. The patch maps that difference onto nine spares of three islands:

=============== ========= ======================= =========== ==========================================
element         kind      spare                   island      function
=============== ========= ======================= =========== ==========================================
train_disable   register  ``spare_0_3_cfgflop0``  spare_0_3   ``cfg_clk``, chain 15, D = next value
keep_mux        AO22      ``spare_0_3_mux0``      spare_0_3   old value when no CONTROL write or reset,
                                                              else ``w_bits[2]`` (both inverted)
reset_gate      NOR2      ``spare_0_3_nor0``      spare_0_3   next value, 0 in a configuration reset
disable_buffer  INV       ``spare_0_3_inv0``      spare_0_3   ``train_disable`` from the flop's QN
read_mux        AO22      ``spare_0_4_mux0``      spare_0_4   read bit 2 of the CONTROL word
train_off       register  ``spare_3_4_flop0``     spare_3_4   ``clk``, D = ``train_disable``
held_gate       NOR2      ``spare_3_4_nor1``      spare_3_4   a training that stays pending
next_buffer     INV       ``spare_3_4_inv0``      spare_3_4   the base's ``train_pending_next``
next_gate       OAI22     ``spare_3_4_oai0``      spare_3_4   the new ``train_pending_next``, inverted
=============== ========= ======================= =========== ==========================================

Each spare is the nearest free one of its kind to the cells that it
connects, and each register keeps the polarity of the RTL register that it
stands for, so the equivalence checks pair them without help.

Taps above M5
-------------

The direct mapping gates the flush transfer into the base's
``train_pending_next`` gate (``_081398_``, an OA21 whose B input is the
inverted transfer). In the base both nets of the transfer have wire above
M5: ``_013517_`` (inverted) on M6 and M7, ``_012956_`` on M6.

Moving that input would have rerouted one of them below M5 and changed the
upper masks. The patch taps the gate's output instead, which lies on M2 and
M3, and moves both of its loads to a new term. With ``held`` for a training
that stays pending (``train_pending & ~(train_valid & train_ready)``)::

    train_pending_next = (~train_off | held) & train_pending_next_base

which equals the RTL's ``(transfer & ~train_off) | held``. It costs two
spare gates more than the direct mapping. Every touched net of the base now
lies on M5 and below, which the edit step checks before it removes a wire.
``make metal-eco-bad`` gives it the direct mapping's move
(``tests/cases/eco_high_tap.tcl``), and it stops::

    Error: metal_eco.tcl, 50 metal_eco: wire above M5 on _013517_; choose other taps

Routing
-------

The edit touches 21 nets: nine base nets that the patch reads or moves
loads off, seven new nets, the scan nets of the two spare flops, which now
also carry the registers' outputs, and the tie nets of the three islands.
Their wires are removed and they are routed again on M2 to M5. The router
also moves wires of nets that it was not asked to route, so the routing
step reads the edited layout from DEF and makes the other 54,282 nets
special, with their wires copied as special shapes. Only the 21 nets are
then taken from that step into the edited DEF, and only if their routes lie
on M1 to M5 and V1 to V4 (the same target fails them when given M1 to M3).

The router's log reports 21 nets routed, no violation after the first
iteration, 505 um of wire and 450 vias.

The touched nets, from ``build/eco/reports/1_edit/nets.rpt`` and
``2_route/nets.rpt`` (pins after the edit, wire length and the metals that
carry it):

============================ ==== ======= =========== ====== ===========
net                          pins base um base layers ECO um ECO layers
============================ ==== ======= =========== ====== ===========
``_007397_``                 5    1.6     M2 M3       38.5   M2 M3 M4 M5
``_010873_``                 5    23.0    M2 M3 M4 M5 32.3   M2 M3 M4 M5
``_014037_``                 11   58.4    M2 M3 M4 M5 63.1   M2 M3 M4 M5
``_040102_``                 4    11.5    M2 M3 M4 M5 32.1   M2 M3 M4 M5
``_040127_``                 3    5.3     M2 M3       26.4   M2 M3 M4 M5
``_040862_``                 7    4.8     M2 M3 M4    39.7   M2 M3 M4 M5
``_044358_``                 5    1.6     M2 M3       36.5   M2 M3 M4 M5
``_044359_``                 4    0.4     M2 M3       35.8   M2 M3 M4 M5
``_046011_``                 2    8.9     M2 M3       9.6    M2 M3 M4 M5
``eco_pending_next_base``    3    0.0     -           0.4    M2 M3
``eco_pending_next_n``       3    0.0     -           18.6   M2 M3 M4 M5
``eco_read_bit2_new``        2    0.0     -           31.8   M2 M3 M4 M5
``eco_train_disable``        3    0.0     -           97.9   M2 M3 M4 M5
``eco_train_disable_keep_n`` 2    0.0     -           1.9    M2 M3 M4
``eco_train_disable_next``   2    0.0     -           1.0    M2 M3 M4
``eco_train_held``           2    0.0     -           1.2    M2 M3 M4
``spare_0_3_cfgflop0_scan``  4    0.7     M2 M3       2.6    M2 M3 M4 M5
``spare_0_3_tie``            23   7.7     M2 M3       6.4    M2 M3 M4 M5
``spare_0_4_tie``            27   7.4     M2 M3       6.8    M2 M3 M4
``spare_3_4_flop0_scan``     3    15.8    M2 M3 M4 M5 18.5   M2 M3 M4 M5
``spare_3_4_tie``            21   5.8     M2 M3       4.5    M2 M3 M4
============================ ==== ======= =========== ====== ===========

The new routes lie mostly on M4 and M5 (254 and 230 um of 505 um), because
the held wires fill much of M2 and M3, and they are longer than the base's
(153 um on the same nets) since every tap now also reaches a spare island
up to 29 um away. The longest is ``train_disable`` from the configuration
unit to the ``train_off`` flop (98 um), a path from ``cfg_clk`` to ``clk``
with over 900 ps of setup to spare.

Timing of the touched paths
---------------------------

The worst path through each touched net, on the flow's extraction of the
base and of the ECO layout (``build/eco/reports/timing_after.rpt``), setup
at SS in ``func`` and hold at FF with ``scan_en`` free as in shift; hold in
``func`` read the same. The new nets have no figure before the ECO.

============================ =============== ======== ============== ===== =====================================
net                          setup SS before after    hold FF before after endpoint of the setup path
============================ =============== ======== ============== ===== =====================================
``_007397_``                 +2,306.9        +2,251.0 +19.3          +34.8 ``spare_0_3_cfgflop0``
``_010873_``                 +678.1          +625.2   +27.8          +33.0 ``dispatch.disp_ready``
``_014037_``                 +691.7          +608.4   +83.5          +89.4 ``dispatch.disp_ready``
``_040102_``                 +858.4          +806.9   +46.6          +57.1 ``config_registers.axi_rdata[2]``
``_040127_``                 +432.1          +334.2   +13.7          +44.4 ``config_registers.axi_rdata[2]``
``_040862_``                 +2,111.7        +2,060.6 +66.3          +83.8 ``config_registers.clear_request[3]``
``_044358_``                 +2,176.3        +2,093.0 +58.8          +71.9 ``config_registers.predictor_enable``
``_044359_``                 +2,176.3        +2,093.0 +58.8          +92.2 ``config_registers.predictor_enable``
``_046011_``                 +210.4          +141.3   +26.5          +50.8 ``dispatch.disp_ready``
``eco_pending_next_base``    -               +141.3   -              +50.8 ``dispatch.disp_ready``
``eco_pending_next_n``       -               +141.3   -              +41.9 ``dispatch.disp_ready``
``eco_read_bit2_new``        -               +334.2   -              +44.4 ``config_registers.axi_rdata[2]``
``eco_train_disable``        -               +925.6   -              +38.0 ``spare_3_4_flop0``
``eco_train_disable_keep_n`` -               +2,123.3 -              +43.6 ``spare_0_3_cfgflop0``
``eco_train_disable_next``   -               +2,123.3 -              +43.6 ``spare_0_3_cfgflop0``
``eco_train_held``           -               +644.3   -              +73.6 ``dispatch.disp_ready``
``spare_0_3_cfgflop0_scan``  +2,376.9        +925.6   +10.6          +15.3 ``spare_3_4_flop0``
``spare_3_4_flop0_scan``     +1,091.6        +899.5   +9.0           +13.8 ``dispatch.disp_ready``
============================ =============== ======== ============== ===== =====================================

The patch costs 69 ps on the training term, whose worst path runs from
``flush_ready`` through the base's gate and the spare INV and OAI22 to
``disp_ready``, and leaves it 141 ps of setup. Hold rose on every touched
net, because the new routes are longer. No timing repair was needed.

Results
-------

Sign-off figures of this run, against the same command's slack check on the
base layout (``--only slack`` with ``layout`` set to ``build/base/final``):

====================================== =============== ===============
figure                                 base (run 14)   release 1.2
====================================== =============== ===============
cells added, removed, moved, resized   n/a             0, 0, 0, 0
nets rerouted                          n/a             21
M6 to M9, V5 to V9                     n/a             0 changes
setup at SS, ``func``                  +92.2 ps        +94.8 ps
hold at FF, ``func`` and ``shift``     +4.4 ps         +4.2 ps
hold at SS, both modes                 +1.2 ps         +3.8 ps
equivalence with the new netlist       n/a             11,525 registers
equivalence with the new RTL           n/a             11,525 registers
DRC (deck, 48 of 240 windows)          n/a             0
LVS                                    n/a             0 opens, 0 shorts
cells (no fill, taps or macros)        53,508          53,508
standard-cell area                     8,657.5 um2     8,657.5 um2
====================================== =============== ===============

The worst setup path is ``fwd1_ready`` to ``result1.buffer.count[2]`` and
the worst hold paths run from ``scan_in[6]`` to a store-queue scan input (at
SS) and from ``ret_loads[1]`` to ``retire.port_loads[1]`` (at FF), in both
layouts and outside the patch. Their slack moved by 2.6 ps at most between
the two layouts, which was not traced. The figures meet the release 1.2
targets: setup at SS at least +60 ps in ``func`` and hold at least 0 in both
modes.

::

    PASS  frozen       15 of 15 items passed, 531 s
    PASS  equiv        6 of 6 items passed, 565 s
    PASS  lvs          7 of 7 items passed, 718 s
    PASS  rtl          6 of 6 items passed, 852 s
    PASS  slack        36 of 36 items passed, 854 s
    PASS  drc          3 of 3 items passed, 1943 s
    figures: period_ns=1.25 setup_slack_ns=0.094801 hold_slack_ns=0.003778

The spare-cell check of run 14 took the list of spares used
(``build/eco/reports/1_edit/spares_used.txt``) on the ECO layout and passed,
with 9 of 531 spares counted as used. The scan shift simulation of the ECO
netlist (``make scan-shift FINAL=build/eco/final``) passed through the
chains that hold the two used flops::

    scan chains: PASS, 11533 flops, chains 0 to 14 of 764 to 765 (0.13% apart, limit 1%), chain 15 of 61 on cfg_clk
    SCAN SHIFT PASS, 16 chains, 26528 bits through 61 to 765 flops, 2423 cycles

What failed or went unchecked
-----------------------------

- The first mapping, which gated the transfer into the base's training gate,
  would have rerouted a net with M6 and M7 wire. It was replaced before any
  layout was written, as described above.
- The base's spare gates and ties are dont_touch, which refused the first
  reconnection. The edit lifts the mark for each reconnection and
  sets it again, and the final database gets the base's marks back from a
  list, since the DEF carries none.
- The sign-off DRC deck ran on 48 of the die's 240 windows, drawn by the
  command, so not every new wire need have been under it. The router's check
  on the whole final layout found no violation.
- Not run here, and left to the full sign-off: the remaining sign-off
  checks (antenna, clocks, electrical, crossings, power, IR drop and the
  rest), the bench on the routed netlist, and the own checks other than the
  spare-cell check and the scan shift.
- The taps are named by the base's synthesis names, each with the cell that
  drives it. A base rebuilt from another synthesis stops the edit with a
  message rather than patching the wrong net, and the ECO has to be mapped
  again.
- The routing step reads the edited layout from DEF, because held nets made
  special in a session read from the database are known to crash the
  router. Converting them in a session read from the database was not tried
  here.
- The ECO stages rerun by file date, not by the content sums of the layout
  stages.
