layer,length_um,estimate_res_ohm,extracted_res_ohm,res_difference_pct,estimate_cap_ff,extracted_cap_ff,share_cap_ff,cap_difference_pct,result
Metal2,1698291.9,774426.2,771387.7,0.4,301901.96,303283.69,320021.11,-0.5,PASS
Metal3,2326445.6,1044390.3,1042672.4,0.2,472554.61,476431.90,451759.64,-0.8,PASS
Metal4,942931.8,412977.7,413060.1,-0.0,166037.09,163736.69,171680.10,1.4,PASS
Metal5,854978.9,377018.3,376896.6,0.0,170179.27,159059.22,159050.65,7.0,PASS
