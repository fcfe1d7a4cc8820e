Functional ECO of release 1.2
=============================

``train_disable.patch`` is the RTL change of release 1.2 (CONTROL bit 2,
``train_disable``), as committed in 8101999. It was written by
``git diff 5622f5e 8101999 -- rtl`` and is not edited by hand.

The base layers of release 1.2 are built from the release 1.1 RTL, which is
the RTL of this checkout with the patch taken back out (``patch -R -p1``).
The metal-only ECO then maps the patch onto the spare cells of that base.

``train_disable.tcl`` maps the patch onto the spare cells of the routed base.
It names the base nets that the patch reads, each with the cell that drives
it, the spare gates and registers with their connections, and the base pins
that move to a patch net. Each gate takes the nearest free spare of its kind
(a register also of its clock), and the edit only reconnects pins, so no
cell is added, removed, moved or resized. It writes the patch table and the
list of spares used, which the spare-cell check takes. ``make metal-eco``
runs it on ``build/base`` and writes the release layout to
``build/eco/final``.

``scoreboard.patch`` is the bench's change of release 1.2, as committed in
3fcd8e0. The scoreboard reads CONTROL back with bit 2 and trains its
predictor model at a flush only while the bit that the flush takes is 0. It
was written by ``git diff 1be25df 3fcd8e0 -- tb/lsq_scoreboard_pkg.sv`` and
is not edited by hand. The base bench takes it back out (``patch -R -p1``),
since the base carries the release 1.1 register map.
