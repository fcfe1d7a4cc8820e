Functional ECOs
===============

Release 1.2
-----------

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

Release 1.5
-----------

``reset_release.patch`` is the RTL change of release 1.5 (the output valid
and ready flops at the end of a one-cycle core reset, and ``axi_bvalid`` and
``axi_rvalid`` in a configuration reset), as committed in 4569289. It was
written by ``git diff 6d47e4b 4569289 -- rtl`` and is not edited by hand.
The release 1.2 RTL is the RTL of this checkout with it taken back out, and
the base RTL is that with ``train_disable.patch`` taken out too.

``reset_release.tcl`` lists the ten registers that the patch changes, with
the gate that each takes in front of its D pin. ``flow/patch.tcl`` adds the
gates beside their registers on a level's release 1.4 layout (for the
800 MHz level, the release 1.2 layout), takes their reset inputs from the
nearest net of each reset tree, legalizes them with every other cell locked
and routes only the nets that they touch. ``make release-layout`` runs it
with the level's ECO stage and final stage after it.
