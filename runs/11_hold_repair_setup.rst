Setup kept by hold repair, and the hold paths from the inputs
=============================================================

Run 08 lost 28.4 ps of setup at SS to one hold buffer, and about 500 of its
hold buffers sit on paths from the inputs. This run gives hold repair a floor
of setup slack and reads the input paths. It was made at commit ad42431 from
the frozen RTL and run 08's netlist. The layout was built by ``make final``
at 4 threads, ``make hold-classes`` classed the hold buffers, and the sign-off
command's slack group timed the final layout (``--only slack``). The figures
before the change are from the same commit's parent (18adb98), rebuilt in the
same way, which gave run 08's layout again.

Setup lost to a hold buffer
---------------------------

The worst setup path of run 08 at SS::

    810.0 1108.4 ^ input external delay
      8.4 1137.5 v _049079_/Y (INVx2_ASAP7_75t_SL)
     56.5 1194.0 v hold5769/Y (HB3xp67_ASAP7_75t_L)
     28.4 1222.4 v _049080_/Y (AND2x2_ASAP7_75t_SL)
     ...
           37.8   slack (MET)

The AND gate fans out to five loads. One of them is a short branch through an
``AO33`` gate to ``result1.buffer.out_occupied``, which missed hold at FF by
9.4 ps without the buffer. The others lead to the count and ready registers,
with 94 ps of setup at SS. Hold repair kept no setup of its own, so it put the
buffer at the first pin of the path whose loads missed hold, the gate's input.
The buffer gives 24 ps at FF, where hold was short, and costs 56 ps at SS on
every path through the gate.

Hold repair now keeps 60 ps of setup at SS, the block's target at sign-off
(``hold_repair_setup_margin``, passed as the setup margin of every hold repair).
The short branch's buffer moved to the register's own input::

    12.3  185.9 v _082245_/Y (AO33x2_ASAP7_75t_L)
    25.2  211.1 v hold5768/Y (HB3xp67_ASAP7_75t_L)
     0.0  211.1 v result1.buffer.out_occupied$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
          14.9   slack (MET)

The worst setup path is now ``fwd0_ready`` to ``search0.ld_ready``, which
carries one 25 ps buffer at its own register input for hold.

Three floors were tried on the same netlist:

======== ============== ============= ============
floor    setup at SS    hold at FF    hold buffers
======== ============== ============= ============
60 ps    +66.9 ps       +8.1 ps       3,356
64 ps    +66.5 ps       +8.1 ps       3,355
70 ps    +76.4 ps       +6.5 ps       3,352
======== ============== ============= ============

At 70 ps the repair left ``fwd0_ready`` to ``search0.ld_ready`` 1.5 ps inside
the hold margin. That path is also one of the worst setup paths (+91.7 ps
without a buffer), so a buffer anywhere on it would have taken setup below
70 ps. The target itself is the floor.

Hold paths from the inputs
--------------------------

The hold buffers whose fastest path starts at an input, by interface, with
the ends that they serve and the clock offsets of those registers from the
mean register arrival at FF:

============= ======= ======== ===== ================ ==================
interface     buffers delay ps ends  offset at FF ps  position (x, y um)
============= ======= ======== ===== ================ ==================
``std_``      155     3,299    79    -3.5 to +2.3     39-94, 103-118
``disp_``     85      2,218    60    -2.4 to +1.5     103-127, 67-118
``sta_``      84      1,853    63    -5.6 to +8.8     27-79, 39-102
``ld1_``      64      1,708    48    -4.6 to +8.6     5-90, 21-73
``ld0_``      52      1,549    47    -6.2 to +13.1    2-87, 42-78
``ret_``      20      473      12    +1.7 to +4.7     121-186, 62-98
``scan_in``   13      368      10    -0.4 to +4.2     91-180, 3-12
``fwd0_``     12      196      11    +9.8 to +13.2    2-5, 10-82
``fwd1_``     10      167      8     +7.5 to +9.7     3-9, 10-47
others        6       123      5
============= ======= ======== ===== ================ ==================

The registers sit close to the mean. Their offsets beyond it add up to 470 ps,
4% of the 11,953 ps of buffer delay. The rest is the gap between the two ends
of the check. The input delay starts on the reference register's early clock
(149.9 ps at FF) and the register samples on its late clock (173.9 ps for a
register at the mean). No common-path credit applies to an input delay, as
the flow's and the sign-off command's path reports both show::

                 0.0  183.4   clock reconvergence pessimism

Add the 8 ps hold uncertainty and a hold time of about 6 ps, and an input
path of about 10 ps (the input buffer and the wire) must be delayed by about
28 ps. Clocking the port registers at the mean would take out at most the 4%,
and the latest of them (``fwd0_``, ``fwd1_``) are the capture registers of the
worst setup paths, where an earlier clock costs setup one for one. The tree
was not changed.

A minimum external delay taken from the sending register was tried on the
same flow with a 64 ps floor. The fastest flop of the kit at FF is
``DFFHQNx1_ASAP7_75t_SL``, 22.3 ps from clock to output, or 21 ps with the 5%
early derate. With ``-min 21`` on every input of the functional constraints
the hold buffers fell from 3,355 to 2,920 (501 to 215 on the input paths),
setup at SS rose from +66.5 to +107.9 ps, and the placed cells fell from
55,645 to 55,182. The sign-off command's constraint check refused it, because
the specification's limits allow no minimum input delay above 0::

    fail input_delay/func: fwd0_ready, fwd1_ready, ld0_addr[10] and 105 more: [0.021, 0.81] ns against the mean clock arrival at SS (min at most 0, max at least 0.81)

The constraints keep a minimum of 0, and the integration notes say that the
parent needs no hold delay of its own on the paths into the block.

Results
-------

================================= ========================= =========================
figure                            before (18adb98)          run 11 (ad42431)
================================= ========================= =========================
setup at SS, ``func``, flow       +37.8 ps                  +66.9 ps
setup at SS, ``func``, sign-off   +37.8 ps                  +66.0 ps
setup at SS, ``shift``, sign-off  +3,905 ps                 +3,913 ps
hold at FF, flow                  +8.1 ps                   +8.1 ps
hold at FF, both modes, sign-off  +6.9 ps                   +7.3 ps
placed cells                      55,657                    55,646
standard-cell area                8,799.8 um2               8,798.7 um2
router violations                 0                         0
================================= ========================= =========================

The sign-off run passed 36 of 36 slack items. Its worst setup path is the
flow's, 0.9 ps lower::

    pass setup/func/SS 0.06601 ns (at least 0), fwd0_ready to search0.ld_ready$_SDFF_PP0_/D
    pass hold/func/FF 0.007329 ns (at least 0), load_queue.entry[15].addr[12]$_DFF_P_/QN to load_queue.entry[21].addr[13]$_DFF_P_/SI

Hold buffers by class:

====================================== ========== ==========
class                                  18adb98    ad42431
====================================== ========== ==========
register to register (``clk``)         2,802      2,817
input port to register (``clk``)       528        498
register to memory (``clk``)           5          4
``clk`` to ``cfg_clk``                 32         32
input port to register (``cfg_clk``)   4          3
``cfg_clk`` to ``clk``                 2          2
total                                  3,373      3,356
====================================== ========== ==========

What failed or went unchecked
-----------------------------

- Only the slack group of the sign-off command ran on this layout. IR drop,
  power, DRC, LVS, the electrical and clock checks and the recorded figures
  were not run again, so ``runs/signoff.csv`` still holds run 08's figures.
- ``make hold-correlation`` was not run. Hold at FF is 0.8 ps lower in
  sign-off than in the flow, on a scan hop.
- The trial with a minimum input delay was timed by the flow alone.
- The floor binds on the repair's estimated wires. The final figure keeps
  6.9 ps above it here, but nothing in the flow checks the extracted result
  against the floor.
