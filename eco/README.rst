Functional ECO of release 1.2
=============================

``train_disable.patch`` is the RTL change of release 1.2 (CONTROL bit 2,
``train_disable``), as committed in 8101999. It was written by
``git diff 5622f5e 8101999 -- rtl`` and is not edited by hand.

The base layers of release 1.2 are built from the release 1.1 RTL, which is
the RTL of this checkout with the patch taken back out (``patch -R -p1``).
The metal-only ECO then maps the patch onto the spare cells of that base.
