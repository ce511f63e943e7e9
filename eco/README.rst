ECO patches
===========

RTL and testbench changes of an ECO stand here as patches (``patch -p1`` from the repository's root), so that the
frozen design's sources stay as they are and make still rebuilds its database. ``make eco-source`` applies every
``*.patch`` in file-name order to a copy of ``rtl/`` and ``tb/`` under ``build/eco/source``.

The kit-update ECO changes no logic and carries no patch: its only netlist changes are cell sizes, threshold
voltages and buffers, made on the routed database by ``flow/eco.tcl``.
