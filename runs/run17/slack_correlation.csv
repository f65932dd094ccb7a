endpoint,estimated_slack_ns,extracted_slack_ns,difference_ns,result
u_steer/u_counters_gate/u_cell/GATE,0.2351,1.1653,+0.9302,FAIL
u_packer/sym[3]$_DFF_PN0_/D,0.3117,0.7280,+0.4163,FAIL
u_packer/bs_timer[15]$_DFF_PN0_/D,0.3204,0.9120,+0.5916,FAIL
u_packer/bs_timer[12]$_DFF_PN0_/D,0.3240,0.8937,+0.5697,FAIL
u_packer/bs_timer[14]$_DFF_PN0_/D,0.3350,0.9045,+0.5695,FAIL
u_steer/words_left[10]$_DFF_PN0_/D,0.3546,1.2389,+0.8843,FAIL
u_packer/bs_timer[13]$_DFF_PN0_/D,0.3576,0.9355,+0.5779,FAIL
u_packer/sym[19]$_DFF_PN0_/D,0.3747,0.7339,+0.3592,PASS
u_packer/sym[12]$_DFF_PN0_/D,0.3758,0.4165,+0.0407,PASS
u_steer/words_left[5]$_DFF_PN0_/D,0.4103,1.2662,+0.8559,FAIL
u_packer/bs_timer[7]$_DFF_PN0_/D,0.4119,0.9703,+0.5584,FAIL
u_video_fifo/rd_ptr[8]$_DFF_PN0_/D,0.4131,1.1951,+0.7820,FAIL
u_steer/words_left[11]$_DFF_PN0_/D,0.4352,1.3194,+0.8842,FAIL
u_steer/words_left[8]$_DFF_PN0_/D,0.4597,1.3749,+0.9152,FAIL
u_steer/words_left[9]$_DFF_PN0_/D,0.4759,1.3582,+0.8823,FAIL
u_packer/sym[4]$_DFF_PN0_/D,0.4894,0.5604,+0.0710,PASS
u_packer/sym[0]$_DFF_PN0_/D,0.5028,0.2124,-0.2904,PASS
u_steer/words_left[3]$_DFF_PN0_/D,0.5064,1.4579,+0.9515,FAIL
u_video_fifo/rd_ptr[7]$_DFF_PN0_/D,0.5239,1.2943,+0.7704,FAIL
u_steer/words_left[2]$_DFF_PN0_/D,0.5333,1.4594,+0.9261,FAIL
u_steer/words_left[4]$_DFF_PN0_/D,0.5469,1.4214,+0.8745,FAIL
u_packer/sym[11]$_DFF_PN0_/D,0.5662,0.8182,+0.2520,PASS
u_packer/sym[20]$_DFF_PN0_/D,0.5874,0.6648,+0.0774,PASS
u_steer/words_left[6]$_DFF_PN0_/D,0.6252,1.5142,+0.8890,FAIL
u_video_fifo/rd_ptr[6]$_DFF_PN0_/D,0.6302,1.3641,+0.7339,FAIL
u_packer/bs_timer[1]$_DFF_PN0_/D,0.6435,1.2049,+0.5614,FAIL
u_packer/bs_timer[8]$_DFF_PN0_/D,0.6491,1.2232,+0.5741,FAIL
u_steer/words_left[7]$_DFF_PN0_/D,0.6576,1.5437,+0.8861,FAIL
u_packer/bs_timer[9]$_DFF_PN0_/D,0.6595,1.2090,+0.5495,FAIL
u_packer/sym[5]$_DFF_PN0_/D,0.6711,0.9721,+0.3010,PASS
u_steer/line_ready$_DFFE_PN0P_/D,0.6725,1.3213,+0.6488,FAIL
u_packer/bs_timer[0]$_DFF_PN0_/D,0.6795,1.2544,+0.5749,FAIL
u_steer/words_left[12]$_DFF_PN0_/D,0.6813,1.5589,+0.8776,FAIL
u_packer/bs_timer[11]$_DFF_PN0_/D,0.6875,1.2360,+0.5485,FAIL
u_steer/words_left[0]$_DFF_PN0_/D,0.6996,1.5922,+0.8926,FAIL
u_packer/bs_timer[2]$_DFF_PN0_/D,0.7041,1.2965,+0.5924,FAIL
u_packer/bs_timer[6]$_DFF_PN0_/D,0.7081,1.3227,+0.6146,FAIL
u_packer/bs_timer[10]$_DFF_PN0_/D,0.7114,1.2816,+0.5702,FAIL
u_packer/sym[16]$_DFF_PN0_/D,0.7459,0.3822,-0.3637,PASS
u_packer/line_left[8]$_DFFE_PN0P_/D,0.7700,1.4792,+0.7092,FAIL
u_packer/line_left[10]$_DFFE_PN0P_/D,0.7783,1.4749,+0.6966,FAIL
u_steer/words_left[1]$_DFF_PN0_/D,0.7861,1.6438,+0.8577,FAIL
u_video_fifo/rd_ptr[5]$_DFF_PN0_/D,0.7900,1.5104,+0.7204,FAIL
u_packer/line_left[7]$_DFFE_PN0P_/D,0.7922,1.4362,+0.6440,FAIL
u_packer/line_left[9]$_DFFE_PN0P_/D,0.7979,1.4485,+0.6506,FAIL
u_packer/line_left[13]$_DFFE_PN0P_/D,0.8000,1.4699,+0.6699,FAIL
u_packer/line_left[14]$_DFFE_PN0P_/D,0.8131,1.4979,+0.6848,FAIL
u_packer/sym[13]$_DFF_PN0_/D,0.8289,1.1559,+0.3270,PASS
u_cfg_port/u_spare_gate/u_cell/GATE,0.8431,0.8094,-0.0337,PASS
u_packer/line_left[6]$_DFFE_PN0P_/D,0.8600,1.4975,+0.6375,FAIL
u_packer/sym[8]$_DFF_PN0_/D,0.8636,0.5302,-0.3334,PASS
u_packer/sym[2]$_DFF_PN0_/D,0.8688,1.1837,+0.3149,PASS
u_packer/line_left[12]$_DFFE_PN0P_/D,0.8999,1.5835,+0.6836,FAIL
u_packer/line_left[11]$_DFFE_PN0P_/D,0.9050,1.6856,+0.7806,FAIL
u_packer/u_frame_gate/u_cell/GATE,0.9283,1.6323,+0.7040,FAIL
u_packer/sym[28]$_DFF_PN0_/D,0.9423,1.4333,+0.4910,FAIL
u_packer/sym[14]$_DFF_PN0_/D,0.9482,1.0157,+0.0675,PASS
u_packer/sym[15]$_DFF_PN0_/D,0.9587,1.1442,+0.1855,PASS
u_packer/line_words[10]$_DFFE_PN0P_/D,0.9772,1.6861,+0.7089,FAIL
u_packer/line_words[4]$_DFFE_PN0P_/D,0.9775,1.6802,+0.7027,FAIL
u_video_fifo/rd_ptr[4]$_DFF_PN0_/D,0.9796,1.6470,+0.6674,FAIL
u_packer/line_words[12]$_DFFE_PN0P_/D,0.9814,1.6693,+0.6879,FAIL
u_video_fifo/g_bank[0].g_capture[3].captured[6]$_DFF_PN0_/D,0.9894,0.9975,+0.0081,PASS
u_video_fifo/g_bank[0].g_capture[3].captured[5]$_DFF_PN0_/D,0.9899,0.9967,+0.0068,PASS
u_packer/line_words[7]$_DFFE_PN0P_/D,0.9925,1.7024,+0.7099,FAIL
u_sdp_fifo/g_capture[3].captured[5]$_DFF_PN0_/D,0.9965,1.0504,+0.0539,PASS
u_video_fifo/g_bank[0].g_capture[3].captured[0]$_DFF_PN0_/D,0.9988,1.0029,+0.0041,PASS
u_video_fifo/g_bank[0].g_capture[3].captured[2]$_DFF_PN0_/D,0.9993,1.0075,+0.0082,PASS
u_sdp_fifo/g_capture[3].captured[0]$_DFF_PN0_/D,0.9995,1.0466,+0.0471,PASS
u_sdp_fifo/g_capture[3].captured[1]$_DFF_PN0_/D,0.9996,1.0516,+0.0520,PASS
u_video_fifo/g_bank[0].g_capture[3].captured[7]$_DFF_PN0_/D,0.9999,1.0082,+0.0083,PASS
u_video_fifo/g_bank[0].g_capture[2].captured[5]$_DFF_PN0_/D,1.0002,1.0049,+0.0047,PASS
u_video_fifo/g_bank[0].g_capture[3].captured[1]$_DFF_PN0_/D,1.0016,1.0087,+0.0071,PASS
u_video_fifo/g_bank[0].g_capture[3].captured[3]$_DFF_PN0_/D,1.0017,1.0090,+0.0073,PASS
u_sdp_fifo/g_capture[3].captured[6]$_DFF_PN0_/D,1.0034,1.0449,+0.0415,PASS
u_video_fifo/g_bank[0].g_capture[3].captured[4]$_DFF_PN0_/D,1.0040,1.0150,+0.0110,PASS
u_sdp_fifo/g_capture[3].captured[2]$_DFF_PN0_/D,1.0041,1.0520,+0.0479,PASS
u_video_fifo/g_bank[0].g_capture[2].captured[4]$_DFF_PN0_/D,1.0060,0.9952,-0.0108,PASS
u_sdp_fifo/g_capture[3].captured[3]$_DFF_PN0_/D,1.0077,1.0496,+0.0419,PASS
u_sdp_fifo/g_capture[3].captured[7]$_DFF_PN0_/D,1.0090,1.0509,+0.0419,PASS
u_sdp_fifo/g_capture[3].captured[4]$_DFF_PN0_/D,1.0101,1.0534,+0.0433,PASS
u_video_fifo/g_bank[0].g_capture[2].captured[1]$_DFF_PN0_/D,1.0105,1.0103,-0.0002,PASS
u_video_fifo/g_bank[0].g_capture[2].captured[0]$_DFF_PN0_/D,1.0106,1.0059,-0.0047,PASS
u_video_fifo/g_bank[0].g_capture[2].captured[6]$_DFF_PN0_/D,1.0123,1.0026,-0.0097,PASS
u_video_fifo/g_bank[0].g_capture[2].captured[3]$_DFF_PN0_/D,1.0138,1.0101,-0.0037,PASS
u_video_fifo/g_bank[0].g_capture[2].captured[7]$_DFF_PN0_/D,1.0144,1.0089,-0.0055,PASS
u_video_fifo/g_bank[0].g_capture[2].captured[2]$_DFF_PN0_/D,1.0152,1.0133,-0.0019,PASS
u_packer/line_words[11]$_DFFE_PN0P_/D,1.0173,1.7051,+0.6878,FAIL
u_video_fifo/g_bank[0].g_capture[0].captured[7]$_DFF_PN0_/D,1.0192,1.0232,+0.0040,PASS
u_video_fifo/g_bank[0].g_capture[0].captured[4]$_DFF_PN0_/D,1.0204,1.0282,+0.0078,PASS
u_packer/sym[6]$_DFF_PN0_/D,1.0219,1.1402,+0.1183,PASS
u_video_fifo/g_bank[0].g_capture[0].captured[1]$_DFF_PN0_/D,1.0227,1.0300,+0.0073,PASS
u_video_fifo/g_bank[0].g_capture[0].captured[2]$_DFF_PN0_/D,1.0232,1.0276,+0.0044,PASS
u_steer/read_issue$_DFF_PN0_/D,1.0234,1.7058,+0.6824,FAIL
u_packer/line_words[8]$_DFFE_PN0P_/D,1.0239,1.7066,+0.6827,FAIL
u_video_fifo/g_bank[0].g_capture[0].captured[6]$_DFF_PN0_/D,1.0254,1.0349,+0.0095,PASS
u_video_fifo/g_bank[0].g_capture[0].captured[3]$_DFF_PN0_/D,1.0263,1.0299,+0.0036,PASS
u_video_fifo/g_bank[0].g_capture[1].captured[2]$_DFF_PN0_/D,1.0266,1.0637,+0.0371,PASS
u_video_fifo/g_bank[0].g_capture[0].captured[5]$_DFF_PN0_/D,1.0281,1.0333,+0.0052,PASS
u_video_fifo/g_bank[0].g_capture[1].captured[4]$_DFF_PN0_/D,1.0304,1.0724,+0.0420,PASS
