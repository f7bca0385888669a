Slice clock tree and global route, exploratory
==============================================

To see what the next stages will meet, the placed slice of the first trial
(``TWIDDLE_WIDTH`` 12, placed WNS -35.6 ps) was taken through the flow's
stock clock tree and global route in a scratch folder. The project's flow
does not contain these stages yet, so nothing here is reproducible from the
repository.

============== ============ ============ ===========================
Stage          WNS (SS)     TNS (SS)     Note
============== ============ ============ ===========================
placement      -35.6 ps     -0.22 ns     ideal clocks
clock tree     -152.0 ps    -15.6 ns     port budgets still ideal
global route   -179.1 ps    -19.6 ns     overflow 6 after repair
============== ============ ============ ===========================

The worst endpoints after the tree are the slice's ``scan_out`` ports,
because the constraints were not read again after the tree, so
``at_mean_arrival`` still gave an ideal clock. The tree reported 259 ps of
setup skew between a pair-tap register and its own clock gate, and hold
repair added chains of buffers on input paths. The next pass will source
the constraints again after the tree (``set ::clock_tree_built 1``), hang
the banks' clock pins on the register tree, and set the clock wire
estimate to M5.
