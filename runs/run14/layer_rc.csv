layer,length_um,estimate_res_ohm,extracted_res_ohm,res_difference_pct,estimate_cap_ff,extracted_cap_ff,share_cap_ff,cap_difference_pct,result
Metal2,1719956.9,784305.5,780901.0,0.4,305753.31,307711.91,326120.95,-0.6,PASS
Metal3,2398979.9,1076952.4,1074969.7,0.2,487287.99,494788.71,468539.12,-1.5,PASS
Metal4,1010160.1,442421.8,442939.4,-0.1,177875.05,180191.76,188050.50,-1.3,PASS
Metal5,927922.8,409184.3,409133.7,0.0,184698.40,176718.08,176699.88,4.5,PASS
