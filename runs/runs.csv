run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,record
backend_clock_tree_1,clock tree (trunk 100 um),,,,,,,backend_clock_tree.rst
backend_clock_tree_2,clock tree (port buffer first),,,,,,,backend_clock_tree.rst
backend_clock_tree_3,clock tree (trunk 200 um),,,,,,,backend_clock_tree.rst
