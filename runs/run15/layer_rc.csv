layer,length_um,estimate_res_ohm,extracted_res_ohm,res_difference_pct,estimate_cap_ff,extracted_cap_ff,share_cap_ff,cap_difference_pct,result
Metal2,1700604.2,775480.6,772489.8,0.4,302313.01,303812.46,320693.17,-0.5,PASS
Metal3,2340576.2,1050733.8,1048968.4,0.2,475424.85,479089.31,454295.40,-0.8,PASS
Metal4,939352.6,411410.1,411084.2,0.1,165406.84,163782.38,170936.53,1.0,PASS
Metal5,847032.9,373514.4,373348.2,0.0,168597.66,157505.55,158264.61,7.0,PASS
