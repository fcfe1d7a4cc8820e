Load-queue depth from the first synthesis
=========================================

The first synthesis of the full RTL (commit 5b5dd6c, ``make synth`` at the
SS corner with the func constraints) was repeated at every fourth depth from
40 to 64 to choose ``LQ_DEPTH``. The plan sets the depth nearest 47,000 cells.

======== ======== ========= ================ ==================
LQ_DEPTH cells    registers area um2 (macros) worst slack (ps)
======== ======== ========= ================ ==================
40       45,369   10,906    8,587.9          -48.5
44       46,857   11,262    8,804.0          -18.6
48       47,740   11,618    8,983.3          +3.6
52       49,236   11,974    9,209.0          -2.9
56       50,614   12,330    9,422.3          -30.5
60       51,519   12,686    9,596.4          -40.5
64       52,815   13,042    9,811.6          +2.7
======== ======== ========= ================ ==================

Slacks are the synthesis report's, with ideal clocks and wires by fan-out,
before any repair. The synthesis layout estimate met 1,250 ps at every depth.

* An LQ entry costs about 355 cells and 53 um2, against the plan's 330 cells
  and 55 um2.
* Depth 44 is 143 cells under 47,000 and 48 is 740 over, so ``LQ_DEPTH``
  was set to 44 (commit feeb336).
* The worst paths at 44 were the load search's select stage (from the 6-bit
  boundary register through a 48-way compare), ``disp_ready`` from the
  ``drain_ready`` input and ``ret_load_limit`` through the pointer wrap
  arithmetic. They are the subject of the next record.
* The store-set predictor came out at about 11,300 cells against the plan's
  6,500, mostly in the 128-entry last-fetched-store table with four lookups
  and four updates a cycle. It was left as built.
