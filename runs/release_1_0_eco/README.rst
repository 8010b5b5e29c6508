Release 1.0's ECO scripts
=========================

Release 1.0 (d63b9c0) repaired its routed block by ECO: repair on the extracted routed wires (the
``eco_repair`` stage: ``eco_ports.tcl``, then ``eco.tcl`` with the hold and slew procedures of that
commit's ``eco_local.tcl`` and ``spef_subset.py``), then the repaired block routed again (the ``eco`` stage:
``eco_route.tcl``). The files here are copies of those scripts as they stand at d63b9c0, kept for the
record (runs/releases.rst, Release 1.0, and runs/run7_eco*.rst). They run only at d63b9c0, from its
``flow/`` folder, where ``flow/flow.mk`` defines the two stages; they are not part of the build or CI of
any later commit, which route once and mend the routed block by ``eco_vt`` alone (removed from main by
d675b61). The ``eco_local.tcl`` of main has kept its other procedures under the same file name.
