DC offset read ECO
==================

These files built release 1.1 as an ECO on release 1.0's routed database:
the RTL and testbench changes as patches (``rtl.patch``, ``tb.patch``), the
copy of the sources they apply to (``design_copy.py``), the ECO script that
places the new cells and routes their nets (``eco.tcl``, with
``flow/eco_route.tcl``), the picture of the added cells
(``cells_picture.py``) and the sign-off configuration of the result
(``shdsl_ec_chip_dc_read.toml``).

They run at commit ``55cec9f``, where ``make signoff`` builds release 1.0 and,
beside its sign-off, this ECO (``make eco-dc-read``, ``make
eco-dc-read-views`` and ``make eco-dc-read-signoff``), and ``make ci`` runs
the patched copy's ``lock``, ``design``, ``bench``, ``mutants`` and
``coverage`` (``make eco-function``). Later commits hold the change in
``rtl/`` and ``tb/`` themselves and build it in a new layout, so no target
of theirs reads these files.
