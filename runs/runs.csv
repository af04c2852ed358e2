run,stage,in_flight,clk_wns_ps,clk_tns_ps,hclk_wns_ps,hold_wns_ps,overflow,drc,cell_area_um2,cells,utilization_pct,record
in-flight-16,scan,16,,,,,,,,45227,,in-flight-size.rst
in-flight-15,scan,15,,,,,,,,43186,,in-flight-size.rst
in-flight-14,scan,14,,,,,,,,41696,,in-flight-size.rst
in-flight-12,scan,12,,,,,,,,38525,,in-flight-size.rst
place-1,place,16,-208.7,-2903.5,991.4,30.0,,,7543.0,48338,53.8,place-1.rst
place-2,place,16,-208.7,-2892.2,991.4,30.0,,,7618.1,48528,54.1,place-2.rst
place-3,place,16,4.6,0.0,991.4,30.0,,,7619.0,48535,54.1,place-3.rst
ci-1,place,16,4.6,0.0,991.4,30.0,,,7619.0,48535,54.1,ci-1.rst
place-4,place,16,72.6,0.0,978.4,29.9,,,7328.2,43989,53.9,place-4.rst
ci-2,place,16,72.6,0.0,978.4,29.9,,,7328.2,43989,53.9,ci-2.rst
cts-1,groute,16,-56.6,-56.6,952.7,-0.6,0,,8278.4,52063,58.2,cts-1.rst
cts-2,groute,16,6.9,0.0,950.6,3.0,0,,7860.9,49013,,cts-2.rst
signoff-1,signoff,16,9.3,0.0,994.1,-10.9,0,3162,7914.9,49748,57.0,signoff-1.rst
cts-3,groute,16,0.9,0.0,968.7,2.6,0,,7828.1,48808,,cts-3.rst
signoff-2,signoff,16,5.6,0.0,977.2,-2.9,0,0,8149.1,53187,58.1,signoff-2.rst
signoff-3,signoff,16,3.5,0.0,971.4,6.0,0,0,7611.6,45582,55.7,signoff-3.rst
signoff-4,signoff,16,3.5,0.0,971.4,6.0,0,0,7611.6,45582,55.7,signoff-4.rst
readback-1,route,16,,,,,,491,,,,readback-1.rst
eco-3,route,16,,,,,,491,,,,eco-3.rst
eco-4,eco,16,,,,,,0,,,,eco-4.rst
eco-5,eco1,16,3.5,0.0,961.2,6.0,,12,7618.4,45663,,eco-5.rst
eco-6,eco1,16,,,,,,5,,,,eco-6.rst
eco-7,eco1,16,3.5,0.0,963.2,6.0,,0,7618.4,45663,,eco-7.rst
signoff-5,signoff,16,3.5,0.0,971.4,6.0,0,0,7611.6,45582,55.7,signoff-5.rst
signoff-5,eco1,16,3.5,0.0,963.2,6.0,,0,7618.4,45663,,signoff-5.rst
sdc-views-1,views,16,3.5,0.0,,6.0,,,,,,sdc-views-1.rst
eco2-1,eco2,16,3.9,0.0,,6.9,,,,,,eco2-1.rst
eco2-2,eco2,16,4.3,0.0,803.9,5.8,,0,7618.4,45663,,eco2-2.rst
signoff-6,signoff,16,3.5,0.0,971.4,6.0,0,0,7611.6,45582,55.7,signoff-6.rst
signoff-6,eco1,16,3.5,0.0,963.2,6.0,,0,7618.4,45663,,signoff-6.rst
signoff-6,eco2,16,4.3,0.0,803.9,5.8,,0,7618.4,45663,,signoff-6.rst
g950-1,place,16,9.2,0.0,907.6,29.9,,,7368.8,43993,54.1,g950-1.rst
g950-1,cts,16,2.9,0.0,889.1,1.7,,,7693.0,45960,,g950-1.rst
g950-1,groute,16,0.5,0.0,883.8,10.0,0,,,,,g950-1.rst
g950-1,route,16,-9.3,,,3.2,,0,,,,g950-1.rst
g950-1,eco,16,6.7,0.0,,3.2,,,,,,g950-1.rst
g950-2,cts,16,4.9,0.0,889.1,1.7,,,7697.8,46039,,g950-2.rst
g950-2,groute,16,0.1,0.0,885.4,10.0,0,,,,,g950-2.rst
g950-3,cts,16,12.3,0.0,,1.7,,,7695.5,45979,,g950-3.rst
g950-3,groute,16,3.1,0.0,884.0,10.0,0,,,,,g950-3.rst
g950-1,signoff,16,6.2,0.0,716.7,8.6,0,0,7714.5,46235,56.1,g950-1.rst
signoff-7,groute,16,-26.5,-26.5,884.0,10.0,0,,,,,signoff-7.rst
signoff-7,eco,16,7.2,0.0,879.8,7.1,,,,,,signoff-7.rst
signoff-7,signoff,16,7.5,0.0,718.4,9.4,0,0,7717.7,46278,56.1,signoff-7.rst
signoff-7,final-1.0,16,3.5,0.0,971.4,6.0,,,,,,signoff-7.rst
signoff-8,groute,16,0.5,0.0,883.8,10.0,0,,,,,signoff-8.rst
signoff-9,groute,16,-26.5,-26.5,884.0,10.0,0,,,,,signoff-9.rst
signoff-9,eco,16,7.2,0.0,879.8,7.1,,,,,,signoff-9.rst
signoff-9,signoff,16,7.5,0.0,718.4,9.4,0,0,7717.7,46278,56.1,signoff-9.rst
if12-bench-1,bench,12,,,,,,,,,,if12-bench-1.rst
spares-1,place,16,34.1,0.0,993.0,29.8,,,7356.0,44073,54.0,spares-1.rst
spares-1,cts,16,4.9,0.0,963.8,2.3,,,7688.0,46110,,spares-1.rst
spares-1,groute,16,0.8,0.0,959.0,9.9,0,,,,,spares-1.rst
if12-1,place,12,66.4,0.0,953.9,30.1,,,6333.1,38827,54.0,if12-1.rst
if12-1,cts,12,8.2,0.0,939.7,-2.9,,,6602.6,40493,,if12-1.rst
if12-1,groute,12,1.0,0.0,931.3,10.0,0,,,,,if12-1.rst
if12-2,route,12,-5.6,,,7.3,,0,,,,if12-2.rst
if12-2,eco,12,12.6,0.0,942.9,7.3,,0,,,,if12-2.rst
if12-2,signoff,12,14.5,0.0,774.3,6.9,0,0,6626.0,40809,55.5,if12-2.rst
signoff-10,cts,12,8.2,0.0,939.7,-2.9,,,6602.6,40493,,signoff-10.rst
signoff-10,groute,12,1.0,0.0,931.3,10.0,0,,,,,signoff-10.rst
signoff-10,route,12,-5.6,,,7.3,,0,,,,signoff-10.rst
signoff-10,eco,12,12.6,0.0,942.9,7.3,,0,,,,signoff-10.rst
signoff-10,signoff,12,14.5,0.0,774.3,6.9,0,0,6626.0,40809,55.5,signoff-10.rst
signoff-11,signoff,16,3.5,,,6.0,,0,7611.6,45582,55.7,signoff-11.rst
signoff-11,eco1,16,3.5,,,6.0,,0,7618.4,45663,55.7,signoff-11.rst
signoff-11,eco2,16,4.3,,,5.8,,0,7618.4,45663,55.7,signoff-11.rst
signoff-11,signoff,12,14.5,,,6.9,,0,6626.0,40809,56.0,signoff-11.rst
signoff-12,groute,16,-26.5,-26.5,884.0,10.0,0,,,,,signoff-12.rst
signoff-12,eco,16,7.2,0.0,879.8,7.1,,,,,,signoff-12.rst
signoff-12,signoff,16,7.5,0.0,718.4,9.4,0,0,7717.7,46278,56.1,signoff-12.rst
