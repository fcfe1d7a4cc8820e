Release 1.2, release run with the scoreboard's bit 2
====================================================

Run 18 failed only in the scoreboard, which held CONTROL to two bits and
trained at every flush (review rows R25, R32 and R38). The scoreboard now
carries bit 2, the ``train_disable`` case writes the bit on both sides of the
edge that decides it for a flush, three RTL copies that get the bit wrong
must fail in the scoreboard, the base's bench keeps the release 1.1
scoreboard, and make checks the spares of the release database. RTL and
layout are those of run 16. The candidate is commit 1fa0281. The run used a
clone of it in an empty folder beside the project's lock, with an empty
build folder linked to it::

    make signoff SIGNOFF_CORES=8 SIGNOFF_FLAGS=--release

It took 52 minutes and ended in SIGNOFF PASS with 31 checks passed
(antenna, levels and faults not applicable), nothing pending, and every own
check passing and failing on its bad input. CI (``.ci/run`` in a clean clone
with an empty HOME) passed on the same commit in 1,499 s, alongside this
run.

Scoreboard change
-----------------

``eco/scoreboard.patch`` holds the change as committed (3fcd8e0). Hunk by
hunk:

1. ``last_training_edge`` keeps the edge of the last flush that trained,
   beside that of the last flush.
2. CONTROL is three bits, 0b011 before a configuration reset, and the
   block's ``clk`` register on bit 2 is modelled: ``train_off`` as the
   register holds it, ``flush_train_off`` as a flush at this edge takes it.
3. A core reset clears the training edge, as it clears the flush edge.
4. A flush trains the predictor model and counts TRAININGS only when the bit
   it takes is 0, and then records its edge as the training edge.
5. The window in which a lookup has no known wait follows the last training
   in place of the last flush.
6. At every ``clk`` edge, in and out of reset, the flush takes the register's
   old value and the register takes CONTROL's bit 2 as it stood before the
   edge, so a flush at edge E sees the bit from after edge E-2.
7. ``disp_ready`` must be low at the edge of a flush that trains and is free
   for 16 edges after it. Both follow the last training in place of the
   last flush.
8. A read of CONTROL must return all three bits.
9. A configuration reset returns CONTROL to 0b011 at its first edge (K+1).
10. A write with strobe bit 0 takes three bits.

Nothing else in the scoreboard changed, and no other expectation is looser.
After a flush that trains nothing, ``disp_ready`` and every wait are held to
their exact values, where the old scoreboard applied a training's windows::

    diff --git a/tb/lsq_scoreboard_pkg.sv b/tb/lsq_scoreboard_pkg.sv
    index 80a6a8a..87fea48 100644
    --- a/tb/lsq_scoreboard_pkg.sv
    +++ b/tb/lsq_scoreboard_pkg.sv
    @@ -162,6 +162,7 @@ package lsq_scoreboard_pkg;
         int unsigned flush_store;
         longint flush_s0;
         longint last_flush_edge = -100;
    +    longint last_training_edge = -100;
     
         // PREDICTOR
     
    @@ -176,7 +177,13 @@ package lsq_scoreboard_pkg;
     
         // CONTROL changes at a cfg_clk edge, which trails its clk edge, so at a
         // clk edge this holds the value that stood just before it.
    -    logic [1:0] control_register = 2'b11;
    +    logic [2:0] control_register = 3'b011;
    +
    +    // The core registers bit 2 once on clk, so a flush that transfers at edge
    +    // E takes the bit as CONTROL held it after edge E-2. A write at the
    +    // cfg_clk edge on E-2 counts for it, one on E-1 does not.
    +    bit train_off = 0;                     // bit 2 as the core's register holds it
    +    bit flush_train_off;                   // bit 2 as a flush at this edge sees it
     
         // EXPECTED READIES AND LIMIT
     
    @@ -262,6 +269,7 @@ package lsq_scoreboard_pkg;
           clears.delete();
           flush_state = FLUSH_EMPTY;
           last_flush_edge = -100;
    +      last_training_edge = -100;
           for (int entry = 0; entry < 2048; entry++)
             table_valid[entry] = 0;
           for (int set = 0; set < STORE_SETS; set++)
    @@ -606,8 +614,11 @@ package lsq_scoreboard_pkg;
             max_flush_latency = latency;
           count_low[0]++;
           count_high[0]++;
    -      count_high[4]++;
    -      train(load.pred_index, sq[flush_store % RING].pred_index);
    +      if (!flush_train_off) begin
    +        last_training_edge = now;
    +        count_high[4]++;
    +        train(load.pred_index, sq[flush_store % RING].pred_index);
    +      end
         endfunction
     
         // PREDICTOR
    @@ -640,7 +651,7 @@ package lsq_scoreboard_pkg;
           bit table_known;
           int waits;
           table_known = 1;
    -      if (group.d0 >= last_flush_edge - 3 && group.d0 <= last_flush_edge)
    +      if (group.d0 >= last_training_edge - 3 && group.d0 <= last_training_edge)
             table_known = 0;
           if (group.d0 >= squash_applied - 4 && group.d0 <= squash_applied - 1)
             table_known = 0;
    @@ -1120,6 +1131,8 @@ package lsq_scoreboard_pkg;
           now++;
           lsq_report::edge_count = now;
           in_reset = !reset_previous;
    +      flush_train_off = train_off;
    +      train_off = control_register[2];
     
           // the first edge has no sampled reset behind it
           if (now == 1) begin
    @@ -1286,9 +1299,9 @@ package lsq_scoreboard_pkg;
           sq_free = SQ_DEPTH - int'(sq_tail - sq_head) - 4 * pending;
           expect_disp_ready = reset_pin && lq_free >= 4 && sq_free >= 4 && groups_in_flight() < 6;
           expect_disp_known = 1;
    -      if (now == last_flush_edge)
    +      if (now == last_training_edge)
             expect_disp_ready = 0;
    -      else if (now > last_flush_edge && now <= last_flush_edge + 16)
    +      else if (now > last_training_edge && now <= last_training_edge + 16)
             expect_disp_known = !expect_disp_ready;
     
           limit_known[1] = limit_known[0];
    @@ -1393,7 +1406,7 @@ package lsq_scoreboard_pkg;
               read_high = {8'd0, 8'd128, 8'd48, lq_depth_known ? 8'(lq_depth) : 8'd64};
             end
             REG_CONTROL: begin
    -          read_low = {30'd0, control_register};
    +          read_low = {29'd0, control_register};
               read_high = read_low;
             end
             default: begin
    @@ -1427,7 +1440,7 @@ package lsq_scoreboard_pkg;
             if (cfg_reset_seen && (sense.bvalid || sense.rvalid))
               lsq_report::fail("an AXI response is valid after the first edge of the configuration reset");
             if (!cfg_reset_seen)
    -          control_register = 2'b11;
    +          control_register = 3'b011;
             cfg_reset_seen = 1;
             address_held = 0;
             data_held = 0;
    @@ -1499,7 +1512,7 @@ package lsq_scoreboard_pkg;
             write_applied = 1;
             write_applied_edge = cfg_now;
             if (write_strobe[0] && {write_address[11:2], 2'b00} == REG_CONTROL)
    -          control_register = write_data[1:0];
    +          control_register = write_data[2:0];
             if (write_strobe[0] && {write_address[11:2], 2'b00} == REG_COUNTER_CLEAR)
               counters_clear(write_data[4:0], clk_edge + 1);
           end

The deciding edge
-----------------

The last section of the ``train_disable`` case sets the bit twice while a
flush is held back behind two trainings, once with the ``cfg_clk`` phase
that lands the write two ``clk`` edges ahead of the flush and once, one edge
later, with the write one edge ahead. The scoreboard's trace of the case on
the release RTL (``+trace``)::

    edge 639: ... flush       07 tag 1f
      training: load 075 (0 00) store 074 (0 00)
    edge 642: ... flush       06 tag 1d
      training: load 073 (0 00) store 072 (0 00)
    cfg edge 322 (clk edge 643): aw 004 w 00000007/f
    edge 647: ... flush       05 tag 1b

    edge 792: ... flush       08 tag 2b
      training: load 07d (0 00) store 07c (0 00)
    edge 795: ... flush       07 tag 29
      training: load 07b (0 00) store 07a (0 00)
    cfg edge 399 (clk edge 797): aw 004 w 00000007/f
    edge 800: ... flush       06 tag 27
      training: load 079 (0 00) store 078 (0 00)

The AW and W transfers come one ``cfg_clk`` edge before the register is
written, so the writes land at ``clk`` edges 645 and 799. The flush at 647
(E-2 = 645) trains nothing, and the flush at 800 (E-1 = 799) trains. The
player checked the three flush edges of each section, TRAININGS and the
waits of the pairs afterwards.

Bad inputs
----------

The own checks of this run gave (``make bench-case-bad``, ``make
bench-control-bad``; each line names the RTL copy, the run, the verdict and
the scoreboard's first error)::

    train_disable          FAIL bench FAIL, exit 0
    bench-case-bad: 15 scoreboard errors on the base RTL
    train_on_inverted          train_disable  refused  16 scoreboard errors, first: ERROR edge 84: disp_ready is 0, expected 1 (LQ 4 of 44, SQ 1, 4 groups in flight)
    train_on_inverted          violation      refused  20 scoreboard errors, first: ERROR edge 53: disp_ready is 1, expected 0 (LQ 1 of 44, SQ 1, 0 groups in flight)
    train_on_inverted          predictor      refused  17 scoreboard errors, first: ERROR edge 105: disp_ready is 1, expected 0 (LQ 1 of 44, SQ 1, 0 groups in flight)
    train_bit_unregistered     train_disable  refused  2 scoreboard errors, first: ERROR edge 860: dispatch slot 1 wait 0 SQ 00, expected wait 1 SQ 0b
    train_bit_two_registers    train_disable  refused  2 scoreboard errors, first: ERROR edge 706: dispatch slot 1 wait 1 SQ 09, expected wait 0 SQ 00

On the base RTL, where the bit does nothing, the bench stopped at 20 errors,
5 from the player and 15 from the scoreboard: CONTROL read 3 where 7 was
written, ``disp_ready`` low for seven edges after the disabled flush,
TRAININGS counting it, and the pair's waits. The RTL copy whose training
stops while the bit is 0 (``tests/cases/train_on_inverted.sed``) failed the
bit's case and the locked ``violation`` and ``predictor`` runs, each in the
scoreboard first. A flush that takes the bit without its ``clk`` register
sees the write on E-1, so the last flush of the second section trains
nothing and the scoreboard expects the pair to wait. Through two registers
the write on E-2 comes too late, so the last flush of the first section
trains and the scoreboard expects no wait.

Sign-off
--------

::

    PASS  lock         3 of 3 items passed, 2 s
    PASS  rebuilt      5 of 5 items passed, 3 s
    PASS  design       14 of 14 items passed
    PASS  slack        36 of 36 items passed
    PASS  frozen       15 of 15 items passed
    PASS  bench        16 of 16 items passed, 861 s
    PASS  equiv        6 of 6 items passed, 865 s
    PASS  rtl          6 of 6 items passed, 1062 s
    PASS  coverage     3 of 3 items passed, 1160 s
    PASS  gatesim      24 of 24 items passed, 1373 s
    PASS  power        4 of 4 items passed, 1508 s
    PASS  drc          3 of 3 items passed, 1558 s
    PASS  mutants      2 of 2 items passed, 1695 s
            note: survivor 106 (control): rtl/lsq_pkg.sv:47: 'from[6] == to[6]' stuck at 1 as the condition of 'result = at_or_after_from & before_to;', in the logic of store_queue.entry[5].alloc_gate.enable
    PASS  ir           2 of 2 items passed, 1704 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS ancona_lsq: 31 passed; not applicable: antenna, levels, faults

Coverage read 750 of 750 lines and 261 of 261 branches. The mutant draw
caught 30 of 30 (one more proved equivalent, one set aside by the command's
rule) and 19 of 20 control mutants. The survivor is the wrap compare of SQ
entry 5's allocation gate, which stays equivalent in every reachable state
(specification, Verification). The set-aside mutant is the reset of
``retire.port_valid``, the other equivalent mutant of release 1.1. No
mutant of the draw changed ``lsq_config``'s bit 2 or the ``train_off``
register. Mutant 97 held ``train_pending`` at 0 on the line that takes the
bit, and the ``train_disable`` run caught it, as it caught four others
(mutants 12, 27, 90 and 92). No survivor lies in the bit's logic, so none
needed a better test.

The layout came out byte for byte as in runs 16 to 18 (release and base DEF,
netlist, SPEF and LEF checksums), and every recorded figure equals
``runs/signoff.csv``, so it was not renewed. Against release 1.1's targets:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - target
     - release 1.1 (run 13)
     - release 1.2 (run 19)
   * - power in the workload window at TT
     - at most 65 mW
     - 53.69 mW
     - 53.46 mW
   * - setup at SS in ``func``
     - at least +60 ps
     - +67.9 ps
     - +94.8 ps
   * - hold at FF, ``func`` and ``shift``
     - at least 0
     - +6.5 ps
     - +4.2 ps
   * - hold at SS, both modes
     - at least 0
     - +20.9 ps
     - +3.8 ps
   * - hold buffers (own check)
     - at most 1,500
     - 784
     - 731
   * - frozen: cells added, removed, moved, resized
     - 0
     - n/a
     - 0, 0, 0, 0
   * - coverage lines, branches
     - 90%
     - met
     - 750 of 750, 261 of 261
   * - mutants all, control
     - 85%, 70%
     - met
     - 30 of 30, 19 of 20

Hold at SS stays at +3.8 ps on ``scan_in[6]`` to the head of chain 6, which
the flow's extraction read 7.7 ps better than the sign-off's (review row
R30). The base is built once, so the cause stays as it is.

The spares of the release database (``make check-spares-release``)::

    release database: 531 spares listed, 531 fixed, 531 dont_touch, 531 of 531 at their base location and orientation
    used: 9 of 9 taken by the patch, 9 connected as patched, 29 of 29 patch pins on their patch nets
    unused: 522, 522 fixed, dont_touch and in place, 522 connected as in the base
    check_spares: PASS, release database, 531 spares, 9 used, 0 broken rules

and its bad input, with an unused NAND2 on a signal net and an input of a
used OAI22 back on its tie::

    FAIL spare_3_4_nand0: Y on _046011_ in the release database, on no net in the base
    FAIL spare_3_4_oai0: A1 on spare_3_4_tie, the patch puts it on spare_3_4_flop0_scan (next_gate, train_off_n)
    check_spares: FAIL, release database, 531 spares, 9 used, 5 broken rules

Before the release run, the sign-off limited to lock, design, bench,
coverage and mutants passed on the same sources, and so did the base's
with the release 1.1 scoreboard (``make signoff-ci-base``: mutants 29 of
30 and 19 of 20, the survivors of release 1.1).

After the release run, ``make signoff-base SIGNOFF_CORES=6`` in the same
clone signed off the base under its own name with the release 1.1
scoreboard, the base's ``axi`` case and the twelve runs of release 1.1, in
42 minutes::

    PASS  bench        16 of 16 items passed, 880 s
    PASS  coverage     3 of 3 items passed, 1356 s
    PASS  gatesim      24 of 24 items passed, 1753 s
    PASS  mutants      2 of 2 items passed, 1927 s
    SIGNOFF PASS ancona_lsq_base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Coverage read 743 of 743 lines and 258 of 258 branches, mutants 30 of 30
(one proved equivalent, one set aside) and 19 of 20. Setup at SS read
+92.2 ps, hold +4.4 ps at FF and +1.2 ps at SS, as in run 16. CI also
passed on commit 1779af9, which adds this record and the README, in
1,468 s.

Not run or not checked
----------------------

* The release run reads no extra bench, so the bit's own bench counted in
  no score here. ``make train-disable`` passed among the own checks.
* The random runs of the locked bench write only bits 0 and 1 of CONTROL.
* Releases 1.0 and 1.1 were not rebuilt.
