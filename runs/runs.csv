run,rtl,stage_reached,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,area_um2,cells
flow-bringup-head,committed units (empty),synth,-,-,-,-,-,544.3,75
flow-bringup-wrappers,empty units with their SRAM wrappers,grt,0.175,0.000,-0.284,1,-,1314884,6154
flow-rtl-preview (capture registers placed freely),units as written,place,-0.707,-103.552,-0.287,-,-,3927580,159456
flow-rtl-preview,units as written,grt,0.097,0.000,-0.284,33,-,3991554,159456
f4-place,complete RTL FINGERS=4,grt,0.119,0.000,-0.281,1,-,3018669,102674
