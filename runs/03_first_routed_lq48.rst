First routed pass and first sign-off groups
===========================================

The depth-48 netlist was taken through the clock trees, routing, the ECO stage
and the GDS (``make final``, eight threads), and the sign-off command was run
on the result by groups: placement, macros, grid, routing, antenna, slack,
clocks and electrical in one run, drc, lvs, crossings, structure and size in
another. The RTL was still at depth 48 and without the timing fixes.

================================ ==========================
figure (flow reports)            value
================================ ==========================
setup WNS at SS after ECO        +52.4 ps (final +63.4 ps)
hold WNS at FF after routing     -19.1 ps, TNS -184.8 ps
hold WNS at FF after ECO         +10.2 ps
global route                     no overflow after repair
router DRC                       0
cells (no fill, taps, macros)    59,867
clock buffers                    714 (46 BUFx12, 234 BUFx8, 434 BUFx4)
================================ ==========================

The ECO stage cleared the fast-corner hold misses that routing left, so the
stage is kept as the last step of every run.

The sign-off command's figures on this layout were: setup slack +63.3 ps
(func, SS), hold slack +9.2 ps (func, FF), clock skew 38.6 ps, port skew
19.5 ps, clock slew 42.6 ps, router violations 0, utilization 50.6%. These
groups passed: placement, macros, grid, routing, slack, clocks, drc, lvs,
crossings and size. Antenna was N/A (ASAP7 has no antenna rules).

Two groups failed::

    FAIL  structure    4 of 6 items passed
            fail constant_output: 4 constant outputs not listed under [[allow]] ...
            fail unread_input: 44 unread inputs not listed under [[allow]] ...
    fail  electrical   port_buffers: 33 ports meet logic with no buffer or pad
            between: axi_araddr[10], axi_araddr[11], axi_araddr[2], ... and 28 more

* The unread inputs are address bits below the byte mask, the AXI word
  address bits, AXI write data and strobes above the writable fields, and the
  wrap bit of the store-data index. The constant outputs are the OKAY
  responses. Each group is now listed with its reason in the sign-off
  configuration.
* The unbuffered ports are inputs that the port-buffer step left alone. The
  layout scripts now buffer every input and output port.

DRC ran on 52 of the die's 260 windows (the command's sample) with 32,021
markers in 14 rules that stock blocks break too, which are not judged.
