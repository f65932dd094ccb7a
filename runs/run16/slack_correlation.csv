endpoint,estimated_slack_ns,extracted_slack_ns,difference_ns,result
u_rate/window_count[12]$_DFF_PN1_/D,0.2284,0.1071,-0.1213,PASS
u_packer/bs_timer[12]$_DFF_PN0_/D,0.2771,0.9972,+0.7201,FAIL
u_packer/bs_timer[15]$_DFF_PN0_/D,0.2915,1.0235,+0.7320,FAIL
u_packer/bs_timer[1]$_DFF_PN0_/D,0.3322,1.0125,+0.6803,FAIL
u_packer/bs_timer[10]$_DFF_PN0_/D,0.3799,1.0740,+0.6941,FAIL
u_cfg_port/u_spare_gate/u_cell/GATE,0.3910,0.2387,-0.1523,PASS
u_packer/bs_timer[7]$_DFF_PN0_/D,0.4021,1.1196,+0.7175,FAIL
u_packer/sym[26]$_DFF_PN0_/D,0.4069,0.4471,+0.0402,PASS
u_steer/words_left[10]$_DFF_PN0_/D,0.4126,1.0128,+0.6002,FAIL
u_steer/u_counters_gate/u_cell/GATE,0.4224,1.1508,+0.7284,FAIL
u_cfg_port/spare_valid$_DFF_PN0_/D,0.4419,0.2908,-0.1511,PASS
u_steer/words_left[11]$_DFF_PN0_/D,0.4590,1.0679,+0.6089,FAIL
u_packer/bs_timer[14]$_DFF_PN0_/D,0.5432,1.2455,+0.7023,FAIL
u_rate/u_window_cycles_gate/u_cell/GATE,0.5922,1.0463,+0.4541,FAIL
u_steer/line_ready$_DFFE_PN0P_/D,0.5930,1.3773,+0.7843,FAIL
u_packer/line_left[9]$_DFFE_PN0P_/D,0.6014,0.9751,+0.3737,FAIL
u_packer/line_left[10]$_DFFE_PN0P_/D,0.6269,0.9960,+0.3691,PASS
u_packer/bs_timer[11]$_DFF_PN0_/D,0.6581,1.3297,+0.6716,FAIL
u_packer/bs_timer[13]$_DFF_PN0_/D,0.6593,1.3289,+0.6696,FAIL
u_packer/line_left[2]$_DFFE_PN0P_/D,0.6737,1.0413,+0.3676,PASS
u_packer/bs_timer[9]$_DFF_PN0_/D,0.6798,1.3902,+0.7104,FAIL
u_packer/line_left[12]$_DFFE_PN0P_/D,0.6874,1.0207,+0.3333,PASS
u_packer/sym[4]$_DFF_PN0_/D,0.6885,0.7756,+0.0871,PASS
u_packer/bs_timer[2]$_DFF_PN0_/D,0.6936,1.4094,+0.7158,FAIL
u_packer/line_left[5]$_DFFE_PN0P_/D,0.7063,1.0995,+0.3932,FAIL
u_video_fifo/rd_ptr[8]$_DFF_PN0_/D,0.7161,1.3649,+0.6488,FAIL
u_steer/words_left[8]$_DFF_PN0_/D,0.7226,1.3687,+0.6461,FAIL
u_packer/bs_timer[8]$_DFF_PN0_/D,0.7233,1.3931,+0.6698,FAIL
u_steer/words_left[4]$_DFF_PN0_/D,0.7256,1.4414,+0.7158,FAIL
u_packer/line_left[1]$_DFFE_PN0P_/D,0.7298,1.0842,+0.3544,PASS
u_packer/line_words[2]$_DFFE_PN0P_/D,0.7447,1.0550,+0.3103,PASS
u_audio_fifo/rd_ptr[8]$_DFF_PN0_/D,0.7509,1.1390,+0.3881,FAIL
u_packer/line_words[7]$_DFFE_PN0P_/D,0.7549,1.0582,+0.3033,PASS
u_steer/words_left[5]$_DFF_PN0_/D,0.7554,1.4673,+0.7119,FAIL
u_packer/u_line_gate/u_cell/GATE,0.7627,1.1050,+0.3423,PASS
u_packer/bs_timer[0]$_DFF_PN0_/D,0.7664,1.4639,+0.6975,FAIL
u_steer/words_left[7]$_DFF_PN0_/D,0.7678,1.4100,+0.6422,FAIL
u_packer/line_words[11]$_DFFE_PN0P_/D,0.7707,1.0971,+0.3264,PASS
u_packer/bs_timer[6]$_DFF_PN0_/D,0.7742,1.4681,+0.6939,FAIL
u_rate/window_count[11]$_DFF_PN1_/D,0.7818,0.6876,-0.0942,PASS
u_packer/sym[18]$_DFF_PN0_/D,0.7936,0.7221,-0.0715,PASS
u_packer/line_words[1]$_DFFE_PN0P_/D,0.7939,1.0792,+0.2853,PASS
u_steer/words_left[3]$_DFF_PN0_/D,0.7941,1.5440,+0.7499,FAIL
u_packer/line_left[13]$_DFFE_PN0P_/D,0.7962,1.1262,+0.3300,PASS
u_steer/words_left[9]$_DFF_PN0_/D,0.7995,1.4278,+0.6283,FAIL
u_packer/line_left[7]$_DFFE_PN0P_/D,0.8021,1.1370,+0.3349,PASS
u_packer/sym[12]$_DFF_PN0_/D,0.8159,1.0055,+0.1896,PASS
u_packer/line_left[15]$_DFFE_PN0P_/D,0.8162,1.1706,+0.3544,PASS
u_packer/line_left[8]$_DFFE_PN0P_/D,0.8219,1.1410,+0.3191,PASS
u_packer/line_words[10]$_DFFE_PN0P_/D,0.8228,1.0890,+0.2662,PASS
u_cfg_port/u_out_gate/u_cell/GATE,0.8257,0.7992,-0.0265,PASS
u_packer/line_words[8]$_DFFE_PN0P_/D,0.8370,1.1381,+0.3011,PASS
u_packer/sym[10]$_DFF_PN0_/D,0.8413,0.9164,+0.0751,PASS
u_packer/sym[20]$_DFF_PN0_/D,0.8416,1.0437,+0.2021,PASS
u_steer/words_left[6]$_DFF_PN0_/D,0.8440,1.4843,+0.6403,FAIL
u_packer/sym[0]$_DFF_PN0_/D,0.8550,0.9189,+0.0639,PASS
u_video_fifo/g_bank[5].g_capture[3].captured[4]$_DFF_PN0_/D,0.8648,0.8455,-0.0193,PASS
u_video_fifo/g_bank[5].g_capture[3].captured[5]$_DFF_PN0_/D,0.8650,0.8469,-0.0181,PASS
u_video_fifo/g_bank[5].g_capture[3].captured[6]$_DFF_PN0_/D,0.8653,0.8399,-0.0254,PASS
u_video_fifo/g_bank[5].g_capture[3].captured[1]$_DFF_PN0_/D,0.8654,0.8478,-0.0176,PASS
u_video_fifo/g_bank[5].g_capture[3].captured[7]$_DFF_PN0_/D,0.8659,0.8418,-0.0241,PASS
u_packer/line_words[4]$_DFFE_PN0P_/D,0.8672,1.1520,+0.2848,PASS
u_video_fifo/g_bank[5].g_capture[3].captured[0]$_DFF_PN0_/D,0.8672,0.8461,-0.0211,PASS
u_steer/words_left[2]$_DFF_PN0_/D,0.8682,1.5806,+0.7124,FAIL
u_video_fifo/g_bank[5].g_capture[3].captured[2]$_DFF_PN0_/D,0.8686,0.8457,-0.0229,PASS
u_video_fifo/g_bank[5].g_capture[3].captured[3]$_DFF_PN0_/D,0.8686,0.8452,-0.0234,PASS
u_video_fifo/rd_ptr[7]$_DFF_PN0_/D,0.8709,1.5132,+0.6423,FAIL
u_packer/line_words[3]$_DFFE_PN0P_/D,0.8758,1.1755,+0.2997,PASS
u_packer/line_words[9]$_DFFE_PN0P_/D,0.8795,1.1685,+0.2890,PASS
u_packer/sym[28]$_DFF_PN0_/D,0.8951,1.1995,+0.3044,PASS
u_packer/sym[24]$_DFF_PN0_/D,0.9100,1.1915,+0.2815,PASS
u_packer/line_left[11]$_DFFE_PN0P_/D,0.9105,1.4241,+0.5136,FAIL
u_packer/tu_count[2]$_DFFE_PN0P_/D,0.9154,1.3166,+0.4012,FAIL
u_packer/line_left[14]$_DFFE_PN0P_/D,0.9191,1.3955,+0.4764,FAIL
u_cfg_port/rsp_valid$_DFF_PN0_/D,0.9240,0.9007,-0.0233,PASS
u_packer/tu_count[6]$_DFFE_PN0P_/D,0.9258,1.3116,+0.3858,FAIL
u_packer/tu_count[5]$_DFFE_PN0P_/D,0.9266,1.3209,+0.3943,FAIL
u_sdp/data_parity[28]$_DFF_PN0_/D,0.9266,1.3798,+0.4532,FAIL
u_audio_fifo/rd_ptr[7]$_DFF_PN0_/D,0.9325,1.2782,+0.3457,PASS
u_packer/line_left[0]$_DFFE_PN0P_/D,0.9337,1.2429,+0.3092,PASS
u_packer/line_left[3]$_DFFE_PN0P_/D,0.9359,1.2666,+0.3307,PASS
u_packer/sym[21]$_DFF_PN0_/D,0.9387,1.0155,+0.0768,PASS
u_steer/words_left[12]$_DFF_PN0_/D,0.9422,1.5652,+0.6230,FAIL
u_encode/lane1[21]$_DFF_PN0_/SCD,0.9536,1.6715,+0.7179,FAIL
u_packer/sym[8]$_DFF_PN0_/D,0.9546,0.9194,-0.0352,PASS
u_packer/sym[16]$_DFF_PN0_/D,0.9634,1.2826,+0.3192,PASS
u_video_fifo/rd_ptr[6]$_DFF_PN0_/D,0.9685,1.5850,+0.6165,FAIL
u_packer/u_tu_count_gate/u_cell/GATE,0.9739,1.3793,+0.4054,FAIL
u_video_fifo/g_bank[0].g_capture[0].captured[7]$_DFF_PN0_/D,0.9783,0.9076,-0.0707,PASS
u_video_fifo/g_bank[0].g_capture[0].captured[1]$_DFF_PN0_/D,0.9818,0.9089,-0.0729,PASS
u_video_fifo/g_bank[0].g_capture[0].captured[2]$_DFF_PN0_/D,0.9823,0.9137,-0.0686,PASS
u_video_fifo/g_bank[0].g_capture[0].captured[6]$_DFF_PN0_/D,0.9835,0.9119,-0.0716,PASS
u_video_fifo/g_bank[0].g_capture[0].captured[4]$_DFF_PN0_/D,0.9838,0.9157,-0.0681,PASS
u_video_fifo/g_bank[0].g_capture[0].captured[3]$_DFF_PN0_/D,0.9849,0.9137,-0.0712,PASS
u_video_fifo/g_bank[0].g_capture[0].captured[5]$_DFF_PN0_/D,0.9873,0.9087,-0.0786,PASS
u_video_fifo/g_bank[0].g_capture[0].captured[0]$_DFF_PN0_/D,0.9912,0.9214,-0.0698,PASS
u_packer/tu_count[4]$_DFFE_PN0P_/D,0.9916,1.4164,+0.4248,FAIL
u_packer/tu_count[3]$_DFFE_PN0P_/D,0.9929,1.4128,+0.4199,FAIL
u_packer/hold[1]$_DFF_PN0_/D,0.9943,1.2937,+0.2994,PASS
u_sdp/data_parity[31]$_DFF_PN0_/D,1.0161,1.4864,+0.4703,FAIL
