endpoint,estimated_slack_ns,extracted_slack_ns,difference_ns,result
u_cfg_port/spare_valid$_DFF_PN0_/D,0.5324,0.3915,-0.1409,PASS
u_cfg_port/u_spare_gate/u_cell/GATE,0.6191,0.3873,-0.2318,PASS
u_packer/sym[26]$_DFF_PN0_/D,0.6325,0.6587,+0.0262,PASS
u_packer/bs_timer[12]$_DFF_PN0_/D,0.8578,1.0064,+0.1486,PASS
u_packer/bs_timer[15]$_DFF_PN0_/D,0.8875,1.0294,+0.1419,PASS
u_packer/sym[4]$_DFF_PN0_/D,0.9080,0.9719,+0.0639,PASS
u_packer/bs_timer[1]$_DFF_PN0_/D,0.9670,1.0242,+0.0572,PASS
u_encode/lane1[21]$_DFF_PN0_/SCD,0.9771,1.6277,+0.6506,FAIL
u_packer/bs_timer[7]$_DFF_PN0_/D,0.9844,1.1282,+0.1438,PASS
u_packer/sym[12]$_DFF_PN0_/D,0.9876,1.1824,+0.1948,PASS
u_steer/u_counters_gate/u_cell/GATE,0.9936,1.1507,+0.1571,PASS
u_cfg_port/u_out_gate/u_cell/GATE,0.9943,0.8689,-0.1254,PASS
u_cfg_port/rsp_valid$_DFF_PN0_/D,1.0003,0.9561,-0.0442,PASS
u_packer/bs_timer[10]$_DFF_PN0_/D,1.0005,1.0892,+0.0887,PASS
u_packer/sym[18]$_DFF_PN0_/D,1.0130,0.8769,-0.1361,PASS
u_packer/sym[10]$_DFF_PN0_/D,1.0348,1.0219,-0.0129,PASS
u_video_fifo/g_bank[5].g_capture[3].captured[7]$_DFF_PN0_/D,1.0352,0.8674,-0.1678,PASS
u_video_fifo/g_bank[5].g_capture[3].captured[6]$_DFF_PN0_/D,1.0375,0.8699,-0.1676,PASS
u_video_fifo/g_bank[5].g_capture[3].captured[1]$_DFF_PN0_/D,1.0381,0.8766,-0.1615,PASS
u_video_fifo/g_bank[4].g_capture[1].captured[6]$_DFF_PN0_/D,1.0386,1.0307,-0.0079,PASS
u_video_fifo/g_bank[5].g_capture[3].captured[2]$_DFF_PN0_/D,1.0386,0.8775,-0.1611,PASS
u_video_fifo/g_bank[4].g_capture[1].captured[5]$_DFF_PN0_/D,1.0392,1.0299,-0.0093,PASS
u_video_fifo/g_bank[4].g_capture[1].captured[0]$_DFF_PN0_/D,1.0393,1.0308,-0.0085,PASS
u_video_fifo/g_bank[5].g_capture[3].captured[4]$_DFF_PN0_/D,1.0397,0.8735,-0.1662,PASS
u_video_fifo/g_bank[5].g_capture[3].captured[0]$_DFF_PN0_/D,1.0399,0.8761,-0.1638,PASS
u_video_fifo/g_bank[4].g_capture[1].captured[2]$_DFF_PN0_/D,1.0400,1.0339,-0.0061,PASS
u_video_fifo/g_bank[5].g_capture[3].captured[5]$_DFF_PN0_/D,1.0402,0.8753,-0.1649,PASS
u_video_fifo/g_bank[4].g_capture[1].captured[4]$_DFF_PN0_/D,1.0420,1.0310,-0.0110,PASS
u_video_fifo/g_bank[5].g_capture[3].captured[3]$_DFF_PN0_/D,1.0430,0.8759,-0.1671,PASS
u_video_fifo/g_bank[4].g_capture[1].captured[7]$_DFF_PN0_/D,1.0435,1.0331,-0.0104,PASS
u_video_fifo/g_bank[4].g_capture[1].captured[1]$_DFF_PN0_/D,1.0436,1.0331,-0.0105,PASS
u_video_fifo/g_bank[4].g_capture[1].captured[3]$_DFF_PN0_/D,1.0446,1.0343,-0.0103,PASS
u_sdp_fifo/g_capture[3].captured[0]$_DFF_PN0_/D,1.0541,1.1913,+0.1372,PASS
u_sdp_fifo/g_capture[3].captured[7]$_DFF_PN0_/D,1.0556,1.1962,+0.1406,PASS
u_sdp_fifo/g_capture[3].captured[1]$_DFF_PN0_/D,1.0567,1.2065,+0.1498,PASS
u_sdp_fifo/g_capture[3].captured[2]$_DFF_PN0_/D,1.0570,1.2038,+0.1468,PASS
u_sdp_fifo/g_capture[3].captured[6]$_DFF_PN0_/D,1.0570,1.1963,+0.1393,PASS
u_sdp_fifo/g_capture[3].captured[3]$_DFF_PN0_/D,1.0603,1.2047,+0.1444,PASS
u_sdp_fifo/g_capture[3].captured[5]$_DFF_PN0_/D,1.0611,1.2066,+0.1455,PASS
u_sdp_fifo/g_capture[3].captured[4]$_DFF_PN0_/D,1.0631,1.2093,+0.1462,PASS
u_packer/line_left[9]$_DFFE_PN0P_/D,1.0955,1.1268,+0.0313,PASS
u_packer/sym[20]$_DFF_PN0_/D,1.1027,0.9451,-0.1576,PASS
u_video_fifo/g_bank[3].g_capture[3].captured[2]$_DFF_PN0_/D,1.1039,1.1381,+0.0342,PASS
u_video_fifo/g_bank[3].g_capture[3].captured[7]$_DFF_PN0_/D,1.1039,1.1306,+0.0267,PASS
u_video_fifo/g_bank[3].g_capture[3].captured[0]$_DFF_PN0_/D,1.1042,1.1353,+0.0311,PASS
u_video_fifo/g_bank[3].g_capture[3].captured[6]$_DFF_PN0_/D,1.1045,1.1314,+0.0269,PASS
u_video_fifo/g_bank[3].g_capture[3].captured[1]$_DFF_PN0_/D,1.1049,1.1372,+0.0323,PASS
u_video_fifo/g_bank[3].g_capture[3].captured[4]$_DFF_PN0_/D,1.1056,1.1367,+0.0311,PASS
u_video_fifo/g_bank[3].g_capture[3].captured[5]$_DFF_PN0_/D,1.1059,1.1374,+0.0315,PASS
u_video_fifo/g_bank[4].g_capture[2].captured[0]$_DFF_PN0_/D,1.1073,1.0734,-0.0339,PASS
u_video_fifo/g_bank[3].g_capture[3].captured[3]$_DFF_PN0_/D,1.1091,1.1394,+0.0303,PASS
u_video_fifo/g_bank[1].g_capture[0].captured[6]$_DFF_PN0_/D,1.1116,1.1400,+0.0284,PASS
u_video_fifo/g_bank[1].g_capture[1].captured[2]$_DFF_PN0_/D,1.1118,1.1391,+0.0273,PASS
u_packer/bs_timer[14]$_DFF_PN0_/D,1.1121,1.2586,+0.1465,PASS
u_video_fifo/g_bank[1].g_capture[0].captured[7]$_DFF_PN0_/D,1.1126,1.1414,+0.0288,PASS
u_video_fifo/g_bank[1].g_capture[0].captured[2]$_DFF_PN0_/D,1.1139,1.1460,+0.0321,PASS
u_video_fifo/g_bank[4].g_capture[2].captured[1]$_DFF_PN0_/D,1.1144,1.0694,-0.0450,PASS
u_video_fifo/g_bank[1].g_capture[1].captured[0]$_DFF_PN0_/D,1.1151,1.1405,+0.0254,PASS
u_video_fifo/g_bank[4].g_capture[2].captured[5]$_DFF_PN0_/D,1.1161,1.0753,-0.0408,PASS
u_steer/words_left[10]$_DFF_PN0_/D,1.1168,0.9683,-0.1485,PASS
u_video_fifo/g_bank[1].g_capture[0].captured[1]$_DFF_PN0_/D,1.1168,1.1484,+0.0316,PASS
u_video_fifo/g_bank[1].g_capture[0].captured[4]$_DFF_PN0_/D,1.1171,1.1453,+0.0282,PASS
u_sdp_fifo/g_capture[0].captured[6]$_DFF_PN0_/D,1.1177,1.1520,+0.0343,PASS
u_sdp_fifo/g_capture[0].captured[7]$_DFF_PN0_/D,1.1182,1.1474,+0.0292,PASS
u_video_fifo/g_bank[1].g_capture[0].captured[3]$_DFF_PN0_/D,1.1183,1.1459,+0.0276,PASS
u_video_fifo/g_bank[1].g_capture[1].captured[3]$_DFF_PN0_/D,1.1192,1.1487,+0.0295,PASS
u_video_fifo/g_bank[1].g_capture[0].captured[5]$_DFF_PN0_/D,1.1193,1.1484,+0.0291,PASS
u_video_fifo/g_bank[1].g_capture[1].captured[6]$_DFF_PN0_/D,1.1199,1.1498,+0.0299,PASS
u_video_fifo/g_bank[4].g_capture[2].captured[6]$_DFF_PN0_/D,1.1202,1.0845,-0.0357,PASS
u_video_fifo/g_bank[4].g_capture[2].captured[7]$_DFF_PN0_/D,1.1202,1.0798,-0.0404,PASS
u_sdp_fifo/g_capture[0].captured[5]$_DFF_PN0_/D,1.1203,1.1541,+0.0338,PASS
u_video_fifo/g_bank[4].g_capture[2].captured[2]$_DFF_PN0_/D,1.1203,1.0757,-0.0446,PASS
u_video_fifo/g_bank[4].g_capture[2].captured[4]$_DFF_PN0_/D,1.1204,1.0770,-0.0434,PASS
u_sdp_fifo/g_capture[0].captured[2]$_DFF_PN0_/D,1.1210,1.1522,+0.0312,PASS
u_video_fifo/g_bank[4].g_capture[3].captured[0]$_DFF_PN0_/D,1.1213,1.0833,-0.0380,PASS
u_video_fifo/g_bank[4].g_capture[3].captured[6]$_DFF_PN0_/D,1.1214,1.0779,-0.0435,PASS
u_sdp_fifo/g_capture[0].captured[4]$_DFF_PN0_/D,1.1215,1.1555,+0.0340,PASS
u_video_fifo/g_bank[1].g_capture[0].captured[0]$_DFF_PN0_/D,1.1216,1.1509,+0.0293,PASS
u_sdp_fifo/g_capture[0].captured[1]$_DFF_PN0_/D,1.1220,1.1562,+0.0342,PASS
u_sdp_fifo/g_capture[1].captured[4]$_DFF_PN0_/D,1.1221,1.1589,+0.0368,PASS
u_sdp_fifo/g_capture[1].captured[2]$_DFF_PN0_/D,1.1225,1.1576,+0.0351,PASS
u_video_fifo/g_bank[1].g_capture[1].captured[1]$_DFF_PN0_/D,1.1225,1.1551,+0.0326,PASS
u_video_fifo/g_bank[4].g_capture[3].captured[1]$_DFF_PN0_/D,1.1232,1.0831,-0.0401,PASS
u_video_fifo/g_bank[1].g_capture[1].captured[7]$_DFF_PN0_/D,1.1236,1.1518,+0.0282,PASS
u_sdp_fifo/g_capture[0].captured[3]$_DFF_PN0_/D,1.1238,1.1571,+0.0333,PASS
u_video_fifo/g_bank[1].g_capture[1].captured[5]$_DFF_PN0_/D,1.1239,1.1515,+0.0276,PASS
u_video_fifo/g_bank[4].g_capture[2].captured[3]$_DFF_PN0_/D,1.1239,1.0839,-0.0400,PASS
u_video_fifo/g_bank[4].g_capture[3].captured[2]$_DFF_PN0_/D,1.1244,1.0804,-0.0440,PASS
u_sdp_fifo/g_capture[1].captured[5]$_DFF_PN0_/D,1.1246,1.1593,+0.0347,PASS
u_sdp_fifo/g_capture[1].captured[7]$_DFF_PN0_/D,1.1246,1.1611,+0.0365,PASS
u_packer/line_left[10]$_DFFE_PN0P_/D,1.1248,1.1532,+0.0284,PASS
u_video_fifo/g_bank[1].g_capture[1].captured[4]$_DFF_PN0_/D,1.1253,1.1554,+0.0301,PASS
u_video_fifo/g_bank[4].g_capture[3].captured[5]$_DFF_PN0_/D,1.1253,1.0841,-0.0412,PASS
u_sdp_fifo/g_capture[1].captured[1]$_DFF_PN0_/D,1.1264,1.1621,+0.0357,PASS
u_sdp_fifo/g_capture[1].captured[3]$_DFF_PN0_/D,1.1265,1.1608,+0.0343,PASS
u_sdp_fifo/g_capture[0].captured[0]$_DFF_PN0_/D,1.1274,1.1627,+0.0353,PASS
u_video_fifo/g_bank[4].g_capture[3].captured[3]$_DFF_PN0_/D,1.1274,1.0842,-0.0432,PASS
u_sdp_fifo/g_capture[1].captured[0]$_DFF_PN0_/D,1.1287,1.1650,+0.0363,PASS
u_video_fifo/g_bank[4].g_capture[3].captured[7]$_DFF_PN0_/D,1.1292,1.0853,-0.0439,PASS
u_video_fifo/g_bank[4].g_capture[3].captured[4]$_DFF_PN0_/D,1.1300,1.0908,-0.0392,PASS
