layer,length_um,estimate_res_ohm,extracted_res_ohm,res_difference_pct,estimate_cap_ff,extracted_cap_ff,share_cap_ff,cap_difference_pct,result
Metal2,1688789.7,770093.2,766837.8,0.4,300212.76,300682.07,316920.81,-0.2,PASS
Metal3,2333133.8,1047392.7,1045694.6,0.2,473913.13,475169.98,450842.28,-0.3,PASS
Metal4,920185.5,403015.5,402994.1,0.0,162031.79,157950.22,166142.32,2.6,PASS
Metal5,884476.7,390025.9,389951.8,0.0,176050.67,167799.62,167696.48,4.9,PASS
