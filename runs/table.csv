run,date,rtl,stage,cells,cell_area_um2,utilization_pct,wns_func_ns,tns_func_ns,wns_mbist_ns,hold_ns,overflow,drc,record
place-1,2026-12-22,first elaborating RTL,detailed placement,,,,-6.041,-45.941,-6.041,,,,place-1-scan-entry.rst
place-2,2026-12-22,first elaborating RTL,detailed placement,,,,-2.301,-53.613,-2.301,,,,place-2-slew.rst
place-3,2026-12-22,first elaborating RTL,detailed placement,,,,-1.172,-1.834,-1.172,,,,place-3-repair.rst
place-4,2026-12-22,first elaborating RTL,detailed placement,,,,0.956,0.000,0.956,,,,place-3-repair.rst
place-5,2026-12-22,first elaborating RTL,detailed placement,,773256,54.5,0.638,0.000,0.638,,,,place-3-repair.rst
place-6,2026-12-22,current RTL,detailed placement,48907,771795,54.5,1.030,0.000,1.030,,,,place-3-repair.rst
