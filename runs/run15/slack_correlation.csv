endpoint,estimated_slack_ns,extracted_slack_ns,difference_ns,result
u_packer/bs_timer[12]$_DFF_PN0_/D,0.3066,1.0064,+0.6998,FAIL
u_packer/bs_timer[15]$_DFF_PN0_/D,0.3210,1.0294,+0.7084,FAIL
u_packer/bs_timer[1]$_DFF_PN0_/D,0.3323,1.0242,+0.6919,FAIL
u_packer/bs_timer[10]$_DFF_PN0_/D,0.3800,1.0892,+0.7092,FAIL
u_steer/words_left[10]$_DFF_PN0_/D,0.4189,0.9683,+0.5494,FAIL
u_steer/u_counters_gate/u_cell/GATE,0.4286,1.1507,+0.7221,FAIL
u_packer/bs_timer[7]$_DFF_PN0_/D,0.4316,1.1282,+0.6966,FAIL
u_packer/sym[26]$_DFF_PN0_/D,0.4388,0.6587,+0.2199,PASS
u_steer/words_left[11]$_DFF_PN0_/D,0.4653,1.0190,+0.5537,FAIL
u_cfg_port/u_spare_gate/u_cell/GATE,0.4848,0.3873,-0.0975,PASS
u_cfg_port/spare_valid$_DFF_PN0_/D,0.5380,0.3915,-0.1465,PASS
u_packer/bs_timer[14]$_DFF_PN0_/D,0.5727,1.2586,+0.6859,FAIL
u_steer/line_ready$_DFFE_PN0P_/D,0.5929,1.3576,+0.7647,FAIL
u_rate/u_window_cycles_gate/u_cell/GATE,0.6116,1.5049,+0.8933,FAIL
u_packer/line_left[9]$_DFFE_PN0P_/D,0.6182,1.1268,+0.5086,FAIL
u_packer/line_left[10]$_DFFE_PN0P_/D,0.6437,1.1532,+0.5095,FAIL
u_packer/bs_timer[11]$_DFF_PN0_/D,0.6877,1.3567,+0.6690,FAIL
u_packer/bs_timer[13]$_DFF_PN0_/D,0.6889,1.3502,+0.6613,FAIL
u_packer/line_left[2]$_DFFE_PN0P_/D,0.6893,1.1963,+0.5070,FAIL
u_packer/bs_timer[2]$_DFF_PN0_/D,0.6940,1.4106,+0.7166,FAIL
u_video_fifo/rd_ptr[8]$_DFF_PN0_/D,0.7031,1.4010,+0.6979,FAIL
u_packer/line_left[12]$_DFFE_PN0P_/D,0.7043,1.1757,+0.4714,FAIL
u_packer/bs_timer[9]$_DFF_PN0_/D,0.7093,1.4114,+0.7021,FAIL
u_packer/sym[4]$_DFF_PN0_/D,0.7139,0.9719,+0.2580,PASS
u_packer/line_left[5]$_DFFE_PN0P_/D,0.7232,1.2631,+0.5399,FAIL
u_steer/words_left[8]$_DFF_PN0_/D,0.7288,1.3426,+0.6138,FAIL
u_steer/words_left[4]$_DFF_PN0_/D,0.7318,1.4282,+0.6964,FAIL
u_packer/line_left[1]$_DFFE_PN0P_/D,0.7451,1.2612,+0.5161,FAIL
u_packer/bs_timer[8]$_DFF_PN0_/D,0.7528,1.4139,+0.6611,FAIL
u_packer/line_words[2]$_DFFE_PN0P_/D,0.7616,1.2410,+0.4794,FAIL
u_steer/words_left[5]$_DFF_PN0_/D,0.7616,1.4523,+0.6907,FAIL
u_packer/line_words[7]$_DFFE_PN0P_/D,0.7717,1.2333,+0.4616,FAIL
u_steer/words_left[7]$_DFF_PN0_/D,0.7740,1.3808,+0.6068,FAIL
u_packer/u_line_gate/u_cell/GATE,0.7783,1.2717,+0.4934,FAIL
u_rate/window_count[12]$_DFF_PN1_/D,0.7867,0.7900,+0.0033,PASS
u_packer/line_words[11]$_DFFE_PN0P_/D,0.7876,1.2798,+0.4922,FAIL
u_packer/bs_timer[0]$_DFF_PN0_/D,0.7962,1.4608,+0.6646,FAIL
u_steer/words_left[3]$_DFF_PN0_/D,0.7993,1.5196,+0.7203,FAIL
u_packer/bs_timer[6]$_DFF_PN0_/D,0.8039,1.4645,+0.6606,FAIL
u_steer/words_left[9]$_DFF_PN0_/D,0.8058,1.4176,+0.6118,FAIL
u_packer/sym[18]$_DFF_PN0_/D,0.8099,0.8769,+0.0670,PASS
u_packer/line_words[1]$_DFFE_PN0P_/D,0.8107,1.2606,+0.4499,FAIL
u_packer/line_left[7]$_DFFE_PN0P_/D,0.8124,1.2941,+0.4817,FAIL
u_packer/line_left[13]$_DFFE_PN0P_/D,0.8131,1.2844,+0.4713,FAIL
u_packer/line_left[15]$_DFFE_PN0P_/D,0.8320,1.3303,+0.4983,FAIL
u_packer/line_left[8]$_DFFE_PN0P_/D,0.8387,1.2971,+0.4584,FAIL
u_packer/line_words[10]$_DFFE_PN0P_/D,0.8396,1.2786,+0.4390,FAIL
u_packer/sym[12]$_DFF_PN0_/D,0.8450,1.1824,+0.3374,PASS
u_steer/words_left[6]$_DFF_PN0_/D,0.8503,1.4746,+0.6243,FAIL
u_packer/line_words[8]$_DFFE_PN0P_/D,0.8538,1.3191,+0.4653,FAIL
u_video_fifo/rd_ptr[7]$_DFF_PN0_/D,0.8580,1.5526,+0.6946,FAIL
u_packer/sym[10]$_DFF_PN0_/D,0.8584,1.0219,+0.1635,PASS
u_cfg_port/u_out_gate/u_cell/GATE,0.8684,0.8689,+0.0005,PASS
u_packer/sym[0]$_DFF_PN0_/D,0.8737,1.0108,+0.1371,PASS
u_steer/words_left[2]$_DFF_PN0_/D,0.8745,1.5619,+0.6874,FAIL
u_packer/sym[20]$_DFF_PN0_/D,0.8809,0.9451,+0.0642,PASS
u_packer/line_words[4]$_DFFE_PN0P_/D,0.8840,1.3336,+0.4496,FAIL
u_packer/line_words[3]$_DFFE_PN0P_/D,0.8926,1.3540,+0.4614,FAIL
u_packer/line_words[9]$_DFFE_PN0P_/D,0.8963,1.3460,+0.4497,FAIL
u_video_fifo/g_bank[5].g_capture[3].captured[5]$_DFF_PN0_/D,0.9078,0.8753,-0.0325,PASS
u_video_fifo/g_bank[5].g_capture[3].captured[4]$_DFF_PN0_/D,0.9080,0.8735,-0.0345,PASS
u_video_fifo/g_bank[5].g_capture[3].captured[1]$_DFF_PN0_/D,0.9081,0.8766,-0.0315,PASS
u_video_fifo/g_bank[5].g_capture[3].captured[6]$_DFF_PN0_/D,0.9082,0.8699,-0.0383,PASS
u_video_fifo/g_bank[5].g_capture[3].captured[7]$_DFF_PN0_/D,0.9088,0.8674,-0.0414,PASS
u_video_fifo/g_bank[5].g_capture[3].captured[0]$_DFF_PN0_/D,0.9099,0.8761,-0.0338,PASS
u_video_fifo/g_bank[5].g_capture[3].captured[2]$_DFF_PN0_/D,0.9113,0.8775,-0.0338,PASS
u_video_fifo/g_bank[5].g_capture[3].captured[3]$_DFF_PN0_/D,0.9113,0.8759,-0.0354,PASS
u_packer/tu_count[2]$_DFFE_PN0P_/D,0.9153,1.3494,+0.4341,FAIL
u_packer/line_left[11]$_DFFE_PN0P_/D,0.9179,1.5065,+0.5886,FAIL
u_sdp/data_parity[28]$_DFF_PN0_/D,0.9235,1.3690,+0.4455,FAIL
u_packer/tu_count[6]$_DFFE_PN0P_/D,0.9258,1.3505,+0.4247,FAIL
u_packer/line_left[14]$_DFFE_PN0P_/D,0.9265,1.5276,+0.6011,FAIL
u_packer/tu_count[5]$_DFFE_PN0P_/D,0.9266,1.3546,+0.4280,FAIL
u_packer/sym[28]$_DFF_PN0_/D,0.9326,1.0975,+0.1649,PASS
u_video_fifo/g_bank[0].g_capture[0].captured[7]$_DFF_PN0_/D,0.9351,0.8804,-0.0547,PASS
u_cfg_port/state[3]$_DFF_PN0_/D,0.9371,0.9209,-0.0162,PASS
u_video_fifo/g_bank[0].g_capture[0].captured[1]$_DFF_PN0_/D,0.9382,0.8848,-0.0534,PASS
u_video_fifo/g_bank[0].g_capture[0].captured[2]$_DFF_PN0_/D,0.9387,0.8856,-0.0531,PASS
u_video_fifo/g_bank[0].g_capture[0].captured[6]$_DFF_PN0_/D,0.9399,0.8864,-0.0535,PASS
u_video_fifo/g_bank[0].g_capture[0].captured[4]$_DFF_PN0_/D,0.9402,0.8901,-0.0501,PASS
u_video_fifo/g_bank[0].g_capture[0].captured[3]$_DFF_PN0_/D,0.9413,0.8847,-0.0566,PASS
u_video_fifo/g_bank[0].g_capture[0].captured[5]$_DFF_PN0_/D,0.9437,0.8874,-0.0563,PASS
u_packer/sym[24]$_DFF_PN0_/D,0.9448,1.1187,+0.1739,PASS
u_video_fifo/g_bank[0].g_capture[0].captured[0]$_DFF_PN0_/D,0.9476,0.8907,-0.0569,PASS
u_steer/words_left[12]$_DFF_PN0_/D,0.9485,1.5384,+0.5899,FAIL
u_packer/line_left[0]$_DFFE_PN0P_/D,0.9495,1.4109,+0.4614,FAIL
u_packer/line_left[3]$_DFFE_PN0P_/D,0.9518,1.4293,+0.4775,FAIL
u_video_fifo/rd_ptr[6]$_DFF_PN0_/D,0.9555,1.6195,+0.6640,FAIL
u_encode/lane1[21]$_DFF_PN0_/SCD,0.9568,1.6277,+0.6709,FAIL
u_packer/u_tu_count_gate/u_cell/GATE,0.9733,1.4120,+0.4387,FAIL
u_packer/sym[21]$_DFF_PN0_/D,0.9736,1.0946,+0.1210,PASS
u_packer/sym[75]$_DFF_PN0_/D,0.9742,1.1802,+0.2060,PASS
u_packer/sym[8]$_DFF_PN0_/D,0.9760,1.1130,+0.1370,PASS
u_packer/tu_count[3]$_DFFE_PN0P_/D,0.9764,1.4374,+0.4610,FAIL
u_cfg_port/state[1]$_DFF_PN0_/D,0.9866,0.9494,-0.0372,PASS
u_packer/tu_count[4]$_DFFE_PN0P_/D,0.9918,1.4470,+0.4552,FAIL
u_cfg_port/rsp_valid$_DFF_PN0_/D,0.9980,0.9561,-0.0419,PASS
u_cfg_port/state[4]$_DFF_PN0_/D,1.0009,0.9279,-0.0730,PASS
u_packer/sym[16]$_DFF_PN0_/D,1.0010,1.2359,+0.2349,PASS
u_packer/hold[1]$_DFF_PN0_/D,1.0039,1.4619,+0.4580,FAIL
