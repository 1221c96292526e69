run,rtl_commit,stage,cells,flops,cell_area_um2,core_um,wns_ps,tns_ps,hold_ps,overflow,drc,slvt_pct,record
r01,a69472a,global placement,100661,29301,18226,269.0 x 268.9,-184.3,-615.5,,0.099,,5.7,r01_first_placement.rst
