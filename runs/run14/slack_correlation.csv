endpoint,estimated_slack_ns,extracted_slack_ns,difference_ns,result
u_cfg_port/u_spare_gate/u_cell/GATE,0.2007,0.1595,-0.0412,PASS
u_steer/words_left[9]$_DFF_PN0_/D,0.2213,1.0232,+0.8019,FAIL
u_steer/words_left[10]$_DFF_PN0_/D,0.2330,1.0212,+0.7882,FAIL
u_steer/u_counters_gate/u_cell/GATE,0.2367,1.0406,+0.8039,FAIL
u_steer/words_left[8]$_DFF_PN0_/D,0.2466,1.0307,+0.7841,FAIL
u_steer/words_left[11]$_DFF_PN0_/D,0.2486,1.0557,+0.8071,FAIL
u_steer/words_left[5]$_DFF_PN0_/D,0.2562,1.0901,+0.8339,FAIL
u_steer/words_left[12]$_DFF_PN0_/D,0.2646,1.0702,+0.8056,FAIL
u_steer/words_left[4]$_DFF_PN0_/D,0.3050,1.1899,+0.8849,FAIL
u_steer/words_left[2]$_DFF_PN0_/D,0.3266,1.1556,+0.8290,FAIL
u_steer/words_left[3]$_DFF_PN0_/D,0.3447,1.1522,+0.8075,FAIL
u_steer/words_left[6]$_DFF_PN0_/D,0.4122,1.2259,+0.8137,FAIL
u_rate/window_count[12]$_DFF_PN1_/D,0.4139,0.7623,+0.3484,PASS
u_steer/words_left[7]$_DFF_PN0_/D,0.4222,1.2103,+0.7881,FAIL
u_cfg_port/spare_valid$_DFF_PN0_/D,0.4749,0.3494,-0.1255,PASS
u_packer/sym[28]$_DFF_PN0_/D,0.5053,0.8158,+0.3105,PASS
u_steer/words_left[1]$_DFF_PN0_/D,0.5363,1.3085,+0.7722,FAIL
u_steer/line_ready$_DFFE_PN0P_/D,0.5958,1.0575,+0.4617,FAIL
u_packer/line_left[13]$_DFFE_PN0P_/D,0.6068,1.2754,+0.6686,FAIL
u_packer/plan_byte[12]$_DFF_PN0_/D,0.6121,1.1411,+0.5290,FAIL
u_packer/take[2]$_DFF_PN0_/D,0.6171,1.0903,+0.4732,FAIL
u_packer/plan_byte[13]$_DFF_PN0_/D,0.6221,1.1417,+0.5196,FAIL
u_packer/plan_byte[15]$_DFF_PN0_/D,0.6267,1.1479,+0.5212,FAIL
u_packer/plan_byte[10]$_DFF_PN0_/D,0.6296,1.1509,+0.5213,FAIL
u_packer/line_left[7]$_DFFE_PN0P_/D,0.6448,1.3258,+0.6810,FAIL
u_packer/u_line_gate/u_cell/GATE,0.6497,1.2787,+0.6290,FAIL
u_packer/line_left[10]$_DFFE_PN0P_/D,0.6696,1.3411,+0.6715,FAIL
u_packer/line_left[5]$_DFFE_PN0P_/D,0.6722,1.3151,+0.6429,FAIL
u_packer/line_left[6]$_DFFE_PN0P_/D,0.6818,1.3548,+0.6730,FAIL
u_rate/window_cycles[15]$_DFF_PN0_/D,0.6826,1.1784,+0.4958,FAIL
u_steer/words_left[0]$_DFF_PN0_/D,0.6832,1.4371,+0.7539,FAIL
u_packer/line_left[2]$_DFFE_PN0P_/D,0.7031,1.3603,+0.6572,FAIL
u_packer/sym[31]$_DFF_PN0_/D,0.7050,0.9468,+0.2418,PASS
u_packer/line_left[8]$_DFFE_PN0P_/D,0.7068,1.3506,+0.6438,FAIL
u_rate/window_cycles[14]$_DFF_PN0_/D,0.7147,1.2304,+0.5157,FAIL
u_packer/line_left[1]$_DFFE_PN0P_/D,0.7303,1.3705,+0.6402,FAIL
u_packer/line_left[15]$_DFFE_PN0P_/D,0.7395,1.4004,+0.6609,FAIL
u_sdp/g_fill[0].receive_left[3]$_DFFE_PN0P_/D,0.7557,1.0398,+0.2841,PASS
u_packer/sym[33]$_DFF_PN0_/D,0.7583,0.9758,+0.2175,PASS
u_video_fifo/g_bank[1].g_capture[2].captured[7]$_DFF_PN0_/D,0.7676,0.7764,+0.0088,PASS
u_video_fifo/g_bank[1].g_capture[2].captured[5]$_DFF_PN0_/D,0.7699,0.7790,+0.0091,PASS
u_video_fifo/g_bank[1].g_capture[2].captured[1]$_DFF_PN0_/D,0.7725,0.7823,+0.0098,PASS
u_video_fifo/g_bank[1].g_capture[2].captured[4]$_DFF_PN0_/D,0.7742,0.7808,+0.0066,PASS
u_video_fifo/g_bank[1].g_capture[2].captured[2]$_DFF_PN0_/D,0.7753,0.7817,+0.0064,PASS
u_video_fifo/g_bank[1].g_capture[2].captured[0]$_DFF_PN0_/D,0.7759,0.7784,+0.0025,PASS
u_video_fifo/g_bank[1].g_capture[2].captured[3]$_DFF_PN0_/D,0.7764,0.7830,+0.0066,PASS
u_video_fifo/g_bank[1].g_capture[2].captured[6]$_DFF_PN0_/D,0.7769,0.7816,+0.0047,PASS
u_sdp/g_fill[0].receive_left[0]$_DFFE_PN0P_/D,0.7862,1.0771,+0.2909,PASS
u_packer/line_left[3]$_DFFE_PN0P_/D,0.7927,1.4405,+0.6478,FAIL
u_packer/plan_k[2]$_DFF_PN0_/D,0.8016,1.3318,+0.5302,FAIL
u_packer/sym[41]$_DFF_PN0_/D,0.8040,1.0604,+0.2564,PASS
u_packer/sym[58]$_DFF_PN0_/D,0.8050,1.0093,+0.2043,PASS
u_packer/line_words[2]$_DFFE_PN0P_/D,0.8075,1.4559,+0.6484,FAIL
u_packer/line_words[10]$_DFFE_PN0P_/D,0.8333,1.5065,+0.6732,FAIL
u_sdp_fifo/g_capture[2].captured[0]$_DFF_PN0_/D,0.8362,0.7894,-0.0468,PASS
u_packer/line_words[3]$_DFFE_PN0P_/D,0.8394,1.4884,+0.6490,FAIL
u_sdp_fifo/g_capture[2].captured[1]$_DFF_PN0_/D,0.8398,0.8075,-0.0323,PASS
u_sdp_fifo/g_capture[2].captured[4]$_DFF_PN0_/D,0.8407,0.8100,-0.0307,PASS
u_sdp_fifo/g_capture[2].captured[6]$_DFF_PN0_/D,0.8414,0.8131,-0.0283,PASS
u_video_fifo/g_bank[4].g_capture[1].captured[0]$_DFF_PN0_/D,0.8427,0.8670,+0.0243,PASS
u_sdp_fifo/g_capture[3].captured[0]$_DFF_PN0_/D,0.8429,0.8150,-0.0279,PASS
u_sdp_fifo/g_capture[3].captured[1]$_DFF_PN0_/D,0.8446,0.8150,-0.0296,PASS
u_video_fifo/g_bank[4].g_capture[1].captured[5]$_DFF_PN0_/D,0.8460,0.8649,+0.0189,PASS
u_sdp_fifo/g_capture[2].captured[3]$_DFF_PN0_/D,0.8467,0.8101,-0.0366,PASS
u_sdp_fifo/g_capture[3].captured[7]$_DFF_PN0_/D,0.8473,0.8152,-0.0321,PASS
u_sdp_fifo/g_capture[2].captured[5]$_DFF_PN0_/D,0.8478,0.8152,-0.0326,PASS
u_sdp_fifo/g_capture[3].captured[5]$_DFF_PN0_/D,0.8483,0.8158,-0.0325,PASS
u_sdp_fifo/g_capture[3].captured[2]$_DFF_PN0_/D,0.8492,0.8192,-0.0300,PASS
u_packer/sym[49]$_DFF_PN0_/D,0.8494,1.1195,+0.2701,PASS
u_sdp_fifo/g_capture[2].captured[2]$_DFF_PN0_/D,0.8494,0.8082,-0.0412,PASS
u_packer/sym[61]$_DFF_PN0_/D,0.8496,1.1346,+0.2850,PASS
u_sdp_fifo/g_capture[2].captured[7]$_DFF_PN0_/D,0.8498,0.8087,-0.0411,PASS
u_sdp_fifo/g_capture[3].captured[6]$_DFF_PN0_/D,0.8498,0.8171,-0.0327,PASS
u_video_fifo/g_bank[4].g_capture[1].captured[6]$_DFF_PN0_/D,0.8509,0.8817,+0.0308,PASS
u_video_fifo/g_bank[4].g_capture[1].captured[4]$_DFF_PN0_/D,0.8525,0.8756,+0.0231,PASS
u_sdp_fifo/g_capture[3].captured[3]$_DFF_PN0_/D,0.8528,0.8175,-0.0353,PASS
u_video_fifo/g_bank[4].g_capture[1].captured[1]$_DFF_PN0_/D,0.8534,0.8826,+0.0292,PASS
u_video_fifo/g_bank[4].g_capture[1].captured[3]$_DFF_PN0_/D,0.8536,0.8827,+0.0291,PASS
u_video_fifo/g_bank[4].g_capture[1].captured[2]$_DFF_PN0_/D,0.8537,0.8782,+0.0245,PASS
u_packer/line_words[1]$_DFFE_PN0P_/D,0.8539,1.4698,+0.6159,FAIL
u_sdp_fifo/g_capture[3].captured[4]$_DFF_PN0_/D,0.8552,0.8217,-0.0335,PASS
u_video_fifo/g_bank[4].g_capture[1].captured[7]$_DFF_PN0_/D,0.8553,0.8844,+0.0291,PASS
u_packer/line_words[4]$_DFFE_PN0P_/D,0.8579,1.5100,+0.6521,FAIL
u_packer/line_words[5]$_DFFE_PN0P_/D,0.8579,1.5163,+0.6584,FAIL
u_packer/sym[59]$_DFF_PN0_/D,0.8582,1.0670,+0.2088,PASS
u_sdp/data_parity[30]$_DFF_PN0_/D,0.8653,1.3109,+0.4456,FAIL
u_packer/bs_timer[11]$_DFF_PN0_/D,0.8714,1.3618,+0.4904,FAIL
u_packer/line_words[11]$_DFFE_PN0P_/D,0.8722,1.5063,+0.6341,FAIL
u_packer/line_words[6]$_DFFE_PN0P_/D,0.8729,1.5209,+0.6480,FAIL
u_packer/line_words[12]$_DFFE_PN0P_/D,0.8796,1.5333,+0.6537,FAIL
u_video_fifo/g_bank[4].g_capture[0].captured[4]$_DFF_PN0_/D,0.8801,0.8915,+0.0114,PASS
u_packer/line_words[8]$_DFFE_PN0P_/D,0.8806,1.5272,+0.6466,FAIL
u_video_fifo/g_bank[4].g_capture[0].captured[1]$_DFF_PN0_/D,0.8814,0.8907,+0.0093,PASS
u_video_fifo/g_bank[4].g_capture[0].captured[2]$_DFF_PN0_/D,0.8818,0.8923,+0.0105,PASS
u_video_fifo/g_bank[4].g_capture[0].captured[3]$_DFF_PN0_/D,0.8835,0.8959,+0.0124,PASS
u_video_fifo/g_bank[4].g_capture[0].captured[7]$_DFF_PN0_/D,0.8838,0.8928,+0.0090,PASS
u_packer/sym[23]$_DFF_PN0_/D,0.8841,1.0481,+0.1640,PASS
u_rate/window_count[11]$_DFF_PN1_/D,0.8869,1.1122,+0.2253,PASS
u_video_fifo/g_bank[4].g_capture[0].captured[5]$_DFF_PN0_/D,0.8869,0.9002,+0.0133,PASS
u_video_fifo/g_bank[4].g_capture[0].captured[6]$_DFF_PN0_/D,0.8876,0.8916,+0.0040,PASS
