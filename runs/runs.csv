run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,record
backend_clock_tree_1,clock tree (trunk 100 um),,,,,,,backend_clock_tree.rst
backend_clock_tree_2,clock tree (port buffer first),,,,,,,backend_clock_tree.rst
backend_clock_tree_3,clock tree (trunk 200 um),,,,,,,backend_clock_tree.rst
placed_2237,global placement (first full netlist),-9.642,-6496.997,-0.694,,,1274453,placement_full_size.rst
placed_2326,detailed placement (NUM_STREAMS 4),-5.630,-3013.971,-0.694,,,1308588,placement_full_size.rst
place-2,detailed placement (enable tree; 1 ns slew; density 0.55),-4.457,-4936.7,-0.693,747,,1802015,flow_placement.rst
place-3,detailed placement (gaps between pairs at 30%),-5.494,-4884.8,-0.685,0,,1839513,flow_placement.rst
place-4,detailed placement (repair at 1 ns slew; constraint edit not committed),-4.932,-4880.1,-0.691,0,,1835625,flow_placement.rst
