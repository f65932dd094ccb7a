layer,length_um,estimate_res_ohm,extracted_res_ohm,res_difference_pct,estimate_cap_ff,extracted_cap_ff,share_cap_ff,cap_difference_pct,result
Metal2,1695357.3,773088.0,769805.1,0.4,301380.27,301877.36,318373.10,-0.2,PASS
Metal3,2299857.4,1032454.3,1030858.4,0.2,467153.94,469223.01,445095.74,-0.4,PASS
Metal4,902330.5,395195.5,395250.7,-0.0,158887.78,156152.72,163912.13,1.8,PASS
Metal5,880861.9,388431.9,388235.4,0.1,175331.15,166403.01,166275.13,5.4,PASS
