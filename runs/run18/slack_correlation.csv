endpoint,estimated_slack_ns,extracted_slack_ns,difference_ns,result
u_steer/words_left[11]$_DFF_PN0_/D,0.1795,0.7494,+0.5699,FAIL
u_packer/sym[29]$_DFF_PN0_/D,0.2044,1.3014,+1.0970,FAIL
u_steer/words_left[10]$_DFF_PN0_/D,0.2208,0.8061,+0.5853,FAIL
u_packer/line_words[10]$_DFFE_PN0P_/D,0.3144,0.8657,+0.5513,FAIL
u_packer/line_words[12]$_DFFE_PN0P_/D,0.3468,0.8691,+0.5223,FAIL
u_cfg_port/u_spare_gate/u_cell/GATE,0.3481,0.5228,+0.1747,PASS
u_packer/line_words[11]$_DFFE_PN0P_/D,0.3571,0.8778,+0.5207,FAIL
u_steer/words_left[8]$_DFF_PN0_/D,0.3596,0.9320,+0.5724,FAIL
u_packer/line_words[8]$_DFFE_PN0P_/D,0.3750,0.8849,+0.5099,FAIL
u_packer/line_words[9]$_DFFE_PN0P_/D,0.3834,0.8853,+0.5019,FAIL
u_steer/words_left[5]$_DFF_PN0_/D,0.4368,1.0307,+0.5939,FAIL
u_packer/line_left[13]$_DFFE_PN0P_/D,0.4559,1.0677,+0.6118,FAIL
u_packer/line_left[10]$_DFFE_PN0P_/D,0.4639,1.0314,+0.5675,FAIL
u_packer/line_left[11]$_DFFE_PN0P_/D,0.5009,1.0807,+0.5798,FAIL
u_steer/words_left[7]$_DFF_PN0_/D,0.5265,1.0610,+0.5345,FAIL
u_steer/words_left[4]$_DFF_PN0_/D,0.5508,1.1375,+0.5867,FAIL
u_packer/line_left[1]$_DFFE_PN0P_/D,0.5658,1.1251,+0.5593,FAIL
u_steer/words_left[9]$_DFF_PN0_/D,0.5730,1.1277,+0.5547,FAIL
u_packer/line_left[2]$_DFFE_PN0P_/D,0.5788,1.1554,+0.5766,FAIL
u_packer/line_words[4]$_DFFE_PN0P_/D,0.5809,1.1136,+0.5327,FAIL
u_steer/words_left[6]$_DFF_PN0_/D,0.5882,1.1679,+0.5797,FAIL
u_packer/u_line_gate/u_cell/GATE,0.5902,1.1511,+0.5609,FAIL
u_packer/line_words[5]$_DFFE_PN0P_/D,0.6121,1.1264,+0.5143,FAIL
u_steer/line_ready$_DFFE_PN0P_/D,0.6122,1.1869,+0.5747,FAIL
u_steer/words_left[3]$_DFF_PN0_/D,0.6175,1.1619,+0.5444,FAIL
u_packer/line_words[6]$_DFFE_PN0P_/D,0.6182,1.1334,+0.5152,FAIL
u_steer/words_left[12]$_DFF_PN0_/D,0.6215,1.1518,+0.5303,FAIL
u_packer/line_left[7]$_DFFE_PN0P_/D,0.6328,1.1737,+0.5409,FAIL
u_cfg_port/spare_valid$_DFF_PN0_/D,0.6402,0.8566,+0.2164,PASS
u_packer/line_left[8]$_DFFE_PN0P_/D,0.6406,1.2042,+0.5636,FAIL
u_packer/line_left[9]$_DFFE_PN0P_/D,0.6546,1.1924,+0.5378,FAIL
u_packer/line_left[5]$_DFFE_PN0P_/D,0.6588,1.2588,+0.6000,FAIL
u_packer/line_left[6]$_DFFE_PN0P_/D,0.6721,1.2751,+0.6030,FAIL
u_steer/words_left[2]$_DFF_PN0_/D,0.6811,1.2270,+0.5459,FAIL
u_steer/u_counters_gate/u_cell/GATE,0.7139,1.2584,+0.5445,FAIL
u_packer/line_left[0]$_DFFE_PN0P_/D,0.7308,1.3038,+0.5730,FAIL
u_packer/bs_timer[15]$_DFF_PN0_/D,0.7367,1.2101,+0.4734,FAIL
u_packer/line_left[14]$_DFFE_PN0P_/D,0.7526,1.2979,+0.5453,FAIL
u_packer/bs_timer[14]$_DFF_PN0_/D,0.7560,1.2139,+0.4579,FAIL
u_packer/sym[57]$_DFF_PN0_/D,0.7644,1.0585,+0.2941,PASS
u_packer/line_left[3]$_DFFE_PN0P_/D,0.7668,1.3123,+0.5455,FAIL
u_packer/sym[49]$_DFF_PN0_/D,0.7676,1.1544,+0.3868,FAIL
u_packer/bs_timer[12]$_DFF_PN0_/D,0.7703,1.2269,+0.4566,FAIL
u_packer/line_left[12]$_DFFE_PN0P_/D,0.7709,1.3553,+0.5844,FAIL
u_packer/bs_timer[10]$_DFF_PN0_/D,0.7720,1.2036,+0.4316,FAIL
u_packer/line_left[4]$_DFFE_PN0P_/D,0.7917,1.3254,+0.5337,FAIL
u_packer/bs_timer[8]$_DFF_PN0_/D,0.8029,1.2605,+0.4576,FAIL
u_packer/bs_timer[11]$_DFF_PN0_/D,0.8045,1.2406,+0.4361,FAIL
u_cfg_port/u_out_gate/u_cell/GATE,0.8208,0.9086,+0.0878,PASS
u_packer/u_frame_gate/u_cell/GATE,0.8256,1.3222,+0.4966,FAIL
u_packer/bs_timer[1]$_DFF_PN0_/D,0.8276,1.2455,+0.4179,FAIL
u_packer/bs_timer[13]$_DFF_PN0_/D,0.8279,1.2554,+0.4275,FAIL
u_video_fifo/rd_ptr[8]$_DFF_PN0_/D,0.8436,1.4076,+0.5640,FAIL
u_packer/sym[41]$_DFF_PN0_/D,0.8634,1.1447,+0.2813,PASS
u_video_fifo/g_bank[3].g_capture[2].captured[6]$_DFF_PN0_/D,0.8762,0.9830,+0.1068,PASS
u_video_fifo/g_bank[3].g_capture[2].captured[1]$_DFF_PN0_/D,0.8776,0.9740,+0.0964,PASS
u_video_fifo/g_bank[3].g_capture[2].captured[0]$_DFF_PN0_/D,0.8784,0.9763,+0.0979,PASS
u_video_fifo/g_bank[3].g_capture[2].captured[4]$_DFF_PN0_/D,0.8792,0.9784,+0.0992,PASS
u_video_fifo/g_bank[3].g_capture[2].captured[2]$_DFF_PN0_/D,0.8818,0.9731,+0.0913,PASS
u_video_fifo/g_bank[3].g_capture[2].captured[3]$_DFF_PN0_/D,0.8825,0.9809,+0.0984,PASS
u_video_fifo/g_bank[3].g_capture[2].captured[5]$_DFF_PN0_/D,0.8832,0.9783,+0.0951,PASS
u_video_fifo/g_bank[3].g_capture[2].captured[7]$_DFF_PN0_/D,0.8843,0.9815,+0.0972,PASS
u_sdp_fifo/g_capture[2].captured[0]$_DFF_PN0_/D,0.8896,0.9139,+0.0243,PASS
u_sdp_fifo/g_capture[2].captured[6]$_DFF_PN0_/D,0.8930,0.9266,+0.0336,PASS
u_sdp_fifo/g_capture[2].captured[1]$_DFF_PN0_/D,0.8932,0.9219,+0.0287,PASS
u_sdp_fifo/g_capture[2].captured[4]$_DFF_PN0_/D,0.8949,0.9238,+0.0289,PASS
u_video_fifo/g_bank[1].g_capture[3].captured[0]$_DFF_PN0_/D,0.8961,0.9084,+0.0123,PASS
u_sdp_fifo/g_capture[2].captured[7]$_DFF_PN0_/D,0.8966,0.9249,+0.0283,PASS
u_video_fifo/g_bank[4].g_capture[1].captured[6]$_DFF_PN0_/D,0.8997,0.9671,+0.0674,PASS
u_video_fifo/g_bank[4].g_capture[1].captured[0]$_DFF_PN0_/D,0.8999,0.9701,+0.0702,PASS
u_sdp_fifo/g_capture[2].captured[3]$_DFF_PN0_/D,0.9000,0.9257,+0.0257,PASS
u_video_fifo/g_bank[1].g_capture[3].captured[4]$_DFF_PN0_/D,0.9012,0.9144,+0.0132,PASS
u_video_fifo/g_bank[4].g_capture[1].captured[4]$_DFF_PN0_/D,0.9013,0.9685,+0.0672,PASS
u_sdp_fifo/g_capture[2].captured[5]$_DFF_PN0_/D,0.9017,0.9293,+0.0276,PASS
u_video_fifo/g_bank[1].g_capture[3].captured[7]$_DFF_PN0_/D,0.9027,0.9119,+0.0092,PASS
u_sdp_fifo/g_capture[2].captured[2]$_DFF_PN0_/D,0.9028,0.9257,+0.0229,PASS
u_video_fifo/g_bank[4].g_capture[1].captured[5]$_DFF_PN0_/D,0.9030,0.9697,+0.0667,PASS
u_video_fifo/g_bank[4].g_capture[1].captured[7]$_DFF_PN0_/D,0.9034,0.9693,+0.0659,PASS
u_video_fifo/g_bank[4].g_capture[1].captured[3]$_DFF_PN0_/D,0.9040,0.9785,+0.0745,PASS
u_video_fifo/g_bank[4].g_capture[1].captured[1]$_DFF_PN0_/D,0.9041,0.9728,+0.0687,PASS
u_video_fifo/g_bank[4].g_capture[1].captured[2]$_DFF_PN0_/D,0.9041,0.9708,+0.0667,PASS
u_video_fifo/g_bank[1].g_capture[3].captured[5]$_DFF_PN0_/D,0.9060,0.9136,+0.0076,PASS
u_video_fifo/g_bank[1].g_capture[3].captured[6]$_DFF_PN0_/D,0.9064,0.9177,+0.0113,PASS
u_video_fifo/g_bank[1].g_capture[3].captured[3]$_DFF_PN0_/D,0.9068,0.9124,+0.0056,PASS
u_video_fifo/g_bank[1].g_capture[3].captured[1]$_DFF_PN0_/D,0.9076,0.9094,+0.0018,PASS
u_video_fifo/g_bank[1].g_capture[3].captured[2]$_DFF_PN0_/D,0.9084,0.9086,+0.0002,PASS
u_video_fifo/g_bank[4].g_capture[0].captured[1]$_DFF_PN0_/D,0.9173,0.9792,+0.0619,PASS
u_video_fifo/g_bank[4].g_capture[0].captured[2]$_DFF_PN0_/D,0.9178,0.9760,+0.0582,PASS
u_video_fifo/g_bank[4].g_capture[0].captured[3]$_DFF_PN0_/D,0.9192,0.9860,+0.0668,PASS
u_video_fifo/g_bank[4].g_capture[0].captured[7]$_DFF_PN0_/D,0.9199,0.9755,+0.0556,PASS
u_video_fifo/g_bank[4].g_capture[0].captured[6]$_DFF_PN0_/D,0.9237,0.9783,+0.0546,PASS
u_video_fifo/g_bank[4].g_capture[0].captured[5]$_DFF_PN0_/D,0.9245,0.9849,+0.0604,PASS
u_video_fifo/g_bank[4].g_capture[0].captured[4]$_DFF_PN0_/D,0.9253,0.9826,+0.0573,PASS
u_video_fifo/g_bank[4].g_capture[0].captured[0]$_DFF_PN0_/D,0.9263,0.9927,+0.0664,PASS
u_packer/line_words[3]$_DFFE_PN0P_/D,0.9404,1.4316,+0.4912,FAIL
u_packer/line_left[15]$_DFFE_PN0P_/D,0.9490,1.4439,+0.4949,FAIL
u_packer/bs_timer[2]$_DFF_PN0_/D,0.9556,1.3720,+0.4164,FAIL
u_packer/line_words[7]$_DFFE_PN0P_/D,0.9578,1.4370,+0.4792,FAIL
u_video_fifo/g_bank[0].g_capture[0].captured[0]$_DFF_PN0_/D,0.9592,1.0063,+0.0471,PASS
u_packer/bs_timer[0]$_DFF_PN0_/D,0.9631,1.3814,+0.4183,FAIL
