.. ============================================================================
.. README.rst  Patches of the production revision
.. ============================================================================

===========
ECO patches
===========

This folder holds the RTL and testbench patches of the production revision,
which make would apply to a copy of the sources. The production revision
changes no function, so it has none, and its layout is made by
``flow/eco.tcl`` from the routed base layout.
