# spare cells of mru_top (name, master, x and y of the origin in um, cluster), written by
# flow/eco/spares.tcl in the stage mru_top-change-patch and copied by make eco-spare-lists
spare_1_nand1 NAND2x1_ASAP7_75t_L 152.172 95.850 1
spare_1_nand2 NAND2x1_ASAP7_75t_L 152.442 95.580 1
spare_1_nor1 NOR2x1_ASAP7_75t_L 152.766 95.580 1
spare_1_nor2 NOR2x1_ASAP7_75t_L 153.414 95.850 1
spare_1_inv1 INVx2_ASAP7_75t_L 153.414 96.390 1
spare_1_inv2 INVx2_ASAP7_75t_L 153.630 96.120 1
spare_1_ao1 AO22x1_ASAP7_75t_L 153.846 95.850 1
spare_1_xor1 XOR2x1_ASAP7_75t_L 154.710 95.850 1
spare_1_buf1 BUFx2_ASAP7_75t_L 154.872 96.120 1
spare_1_flop1 SDFHx1_ASAP7_75t_L 155.250 95.040 1
spare_1_tiehi1 TIEHIx1_ASAP7_75t_L 156.600 95.850 1
spare_1_tielo1 TIELOx1_ASAP7_75t_L 156.762 95.850 1
spare_2_nand1 NAND2x1_ASAP7_75t_L 310.068 2.160 2
spare_2_nand2 NAND2x1_ASAP7_75t_L 310.392 2.160 2
spare_2_nor1 NOR2x1_ASAP7_75t_L 310.716 2.160 2
spare_2_nor2 NOR2x1_ASAP7_75t_L 311.040 2.160 2
spare_2_inv1 INVx2_ASAP7_75t_L 311.364 2.160 2
spare_2_inv2 INVx2_ASAP7_75t_L 311.580 2.160 2
spare_2_ao1 AO22x1_ASAP7_75t_L 311.796 2.160 2
spare_2_xor1 XOR2x1_ASAP7_75t_L 312.282 2.160 2
spare_2_buf1 BUFx2_ASAP7_75t_L 312.930 2.160 2
spare_2_tiehi1 TIEHIx1_ASAP7_75t_L 313.200 2.160 2
spare_2_tielo1 TIELOx1_ASAP7_75t_L 313.362 2.160 2
spare_3_nand1 NAND2x1_ASAP7_75t_L 28.566 2.700 3
spare_3_nand2 NAND2x1_ASAP7_75t_L 28.782 2.430 3
spare_3_nor1 NOR2x1_ASAP7_75t_L 29.106 2.430 3
spare_3_nor2 NOR2x1_ASAP7_75t_L 29.538 2.700 3
spare_3_inv1 INVx2_ASAP7_75t_L 29.862 2.700 3
spare_3_inv2 INVx2_ASAP7_75t_L 30.294 2.160 3
spare_3_ao1 AO22x1_ASAP7_75t_L 30.294 2.700 3
spare_3_xor1 XOR2x1_ASAP7_75t_L 30.780 2.970 3
spare_3_buf1 BUFx2_ASAP7_75t_L 31.428 2.700 3
spare_3_tiehi1 TIEHIx1_ASAP7_75t_L 31.698 2.970 3
spare_3_tielo1 TIELOx1_ASAP7_75t_L 32.346 1.080 3
spare_4_nand1 NAND2x1_ASAP7_75t_L 282.150 122.040 4
spare_4_nand2 NAND2x1_ASAP7_75t_L 282.474 122.040 4
spare_4_nor1 NOR2x1_ASAP7_75t_L 282.798 121.770 4
spare_4_nor2 NOR2x1_ASAP7_75t_L 283.122 121.500 4
spare_4_inv1 INVx2_ASAP7_75t_L 283.446 122.580 4
spare_4_inv2 INVx2_ASAP7_75t_L 284.094 122.040 4
spare_4_ao1 AO22x1_ASAP7_75t_L 284.148 122.310 4
spare_4_xor1 XOR2x1_ASAP7_75t_L 284.148 121.500 4
spare_4_buf1 BUFx2_ASAP7_75t_L 285.120 122.040 4
spare_4_flop1 SDFHx1_ASAP7_75t_L 285.120 123.390 4
spare_4_tiehi1 TIEHIx1_ASAP7_75t_L 286.470 122.040 4
spare_4_tielo1 TIELOx1_ASAP7_75t_L 286.794 121.770 4
spare_5_nand1 NAND2x1_ASAP7_75t_L 35.694 97.740 5
spare_5_nand2 NAND2x1_ASAP7_75t_L 36.018 97.740 5
spare_5_nor1 NOR2x1_ASAP7_75t_L 36.342 97.740 5
spare_5_nor2 NOR2x1_ASAP7_75t_L 36.666 97.740 5
spare_5_inv1 INVx2_ASAP7_75t_L 36.990 97.470 5
spare_5_inv2 INVx2_ASAP7_75t_L 37.152 97.740 5
spare_5_ao1 AO22x1_ASAP7_75t_L 37.368 97.740 5
spare_5_xor1 XOR2x1_ASAP7_75t_L 37.908 97.470 5
spare_5_buf1 BUFx2_ASAP7_75t_L 38.556 97.740 5
spare_5_flop1 SDFHx1_ASAP7_75t_L 38.826 97.740 5
spare_5_tiehi1 TIEHIx1_ASAP7_75t_L 40.176 97.740 5
spare_5_tielo1 TIELOx1_ASAP7_75t_L 40.338 97.740 5
spare_6_nand1 NAND2x1_ASAP7_75t_L 215.946 2.160 6
spare_6_nand2 NAND2x1_ASAP7_75t_L 216.270 2.160 6
spare_6_nor1 NOR2x1_ASAP7_75t_L 216.594 2.160 6
spare_6_nor2 NOR2x1_ASAP7_75t_L 216.918 2.160 6
spare_6_inv1 INVx2_ASAP7_75t_L 217.242 2.160 6
spare_6_inv2 INVx2_ASAP7_75t_L 217.458 2.160 6
spare_6_ao1 AO22x1_ASAP7_75t_L 217.674 2.160 6
spare_6_xor1 XOR2x1_ASAP7_75t_L 218.322 1.890 6
spare_6_buf1 BUFx2_ASAP7_75t_L 218.808 2.160 6
spare_6_tiehi1 TIEHIx1_ASAP7_75t_L 219.078 2.160 6
spare_6_tielo1 TIELOx1_ASAP7_75t_L 219.240 2.160 6
spare_7_nand1 NAND2x1_ASAP7_75t_L 114.642 2.160 7
spare_7_nand2 NAND2x1_ASAP7_75t_L 114.966 2.160 7
spare_7_nor1 NOR2x1_ASAP7_75t_L 115.290 2.160 7
spare_7_nor2 NOR2x1_ASAP7_75t_L 115.614 2.160 7
spare_7_inv1 INVx2_ASAP7_75t_L 115.938 2.160 7
spare_7_inv2 INVx2_ASAP7_75t_L 115.938 1.890 7
spare_7_ao1 AO22x1_ASAP7_75t_L 116.154 1.890 7
spare_7_xor1 XOR2x1_ASAP7_75t_L 116.856 2.160 7
spare_7_buf1 BUFx2_ASAP7_75t_L 117.504 2.160 7
spare_7_tiehi1 TIEHIx1_ASAP7_75t_L 117.774 2.160 7
spare_7_tielo1 TIELOx1_ASAP7_75t_L 117.936 2.160 7
spare_8_nand1 NAND2x1_ASAP7_75t_L 68.526 95.040 8
spare_8_nand2 NAND2x1_ASAP7_75t_L 69.120 95.040 8
spare_8_nor1 NOR2x1_ASAP7_75t_L 69.444 95.040 8
spare_8_nor2 NOR2x1_ASAP7_75t_L 69.768 95.040 8
spare_8_inv1 INVx2_ASAP7_75t_L 70.092 95.310 8
spare_8_inv2 INVx2_ASAP7_75t_L 70.092 95.040 8
spare_8_ao1 AO22x1_ASAP7_75t_L 70.524 95.310 8
spare_8_xor1 XOR2x1_ASAP7_75t_L 71.010 95.580 8
spare_8_buf1 BUFx2_ASAP7_75t_L 71.658 95.580 8
spare_8_flop1 SDFHx1_ASAP7_75t_L 72.360 95.040 8
spare_8_tiehi1 TIEHIx1_ASAP7_75t_L 73.278 94.500 8
spare_8_tielo1 TIELOx1_ASAP7_75t_L 73.440 94.500 8
spare_9_nand1 NAND2x1_ASAP7_75t_L 186.084 95.850 9
spare_9_nand2 NAND2x1_ASAP7_75t_L 185.760 95.850 9
spare_9_nor1 NOR2x1_ASAP7_75t_L 186.894 95.580 9
spare_9_nor2 NOR2x1_ASAP7_75t_L 187.218 95.580 9
spare_9_inv1 INVx2_ASAP7_75t_L 187.380 96.120 9
spare_9_inv2 INVx2_ASAP7_75t_L 187.596 95.580 9
spare_9_ao1 AO22x1_ASAP7_75t_L 187.164 95.850 9
spare_9_xor1 XOR2x1_ASAP7_75t_L 188.298 96.120 9
spare_9_buf1 BUFx2_ASAP7_75t_L 188.892 95.580 9
spare_9_flop1 SDFHx1_ASAP7_75t_L 189.216 95.310 9
spare_9_tiehi1 TIEHIx1_ASAP7_75t_L 190.566 95.850 9
spare_9_tielo1 TIELOx1_ASAP7_75t_L 190.998 95.850 9
spare_10_nand1 NAND2x1_ASAP7_75t_L 213.840 105.030 10
spare_10_nand2 NAND2x1_ASAP7_75t_L 214.164 105.030 10
spare_10_nor1 NOR2x1_ASAP7_75t_L 214.488 105.030 10
spare_10_nor2 NOR2x1_ASAP7_75t_L 214.920 105.570 10
spare_10_inv1 INVx2_ASAP7_75t_L 215.244 105.570 10
spare_10_inv2 INVx2_ASAP7_75t_L 215.784 105.300 10
spare_10_ao1 AO22x1_ASAP7_75t_L 215.568 105.840 10
spare_10_xor1 XOR2x1_ASAP7_75t_L 216.054 105.030 10
spare_10_buf1 BUFx2_ASAP7_75t_L 216.594 105.300 10
spare_10_flop1 SDFHx1_ASAP7_75t_L 217.242 105.570 10
spare_10_tiehi1 TIEHIx1_ASAP7_75t_L 218.376 105.300 10
spare_10_tielo1 TIELOx1_ASAP7_75t_L 218.538 105.300 10
spare_11_nand1 NAND2x1_ASAP7_75t_L 174.042 127.170 11
spare_11_nand2 NAND2x1_ASAP7_75t_L 174.852 126.900 11
spare_11_nor1 NOR2x1_ASAP7_75t_L 174.798 127.170 11
spare_11_nor2 NOR2x1_ASAP7_75t_L 175.014 126.630 11
spare_11_inv1 INVx2_ASAP7_75t_L 175.176 126.900 11
spare_11_inv2 INVx2_ASAP7_75t_L 175.554 126.630 11
spare_11_ao1 AO22x1_ASAP7_75t_L 175.770 126.900 11
spare_11_xor1 XOR2x1_ASAP7_75t_L 176.256 127.440 11
spare_11_buf1 BUFx2_ASAP7_75t_L 176.904 127.170 11
spare_11_flop1 SDFHx1_ASAP7_75t_L 176.688 126.900 11
spare_11_tiehi1 TIEHIx1_ASAP7_75t_L 178.524 126.900 11
spare_11_tielo1 TIELOx1_ASAP7_75t_L 178.686 126.900 11
spare_12_nand1 NAND2x1_ASAP7_75t_L 123.822 113.130 12
spare_12_nand2 NAND2x1_ASAP7_75t_L 124.146 113.130 12
spare_12_nor1 NOR2x1_ASAP7_75t_L 124.470 112.590 12
spare_12_nor2 NOR2x1_ASAP7_75t_L 125.064 112.860 12
spare_12_inv1 INVx2_ASAP7_75t_L 124.794 112.590 12
spare_12_inv2 INVx2_ASAP7_75t_L 125.334 113.130 12
spare_12_ao1 AO22x1_ASAP7_75t_L 126.036 112.320 12
spare_12_xor1 XOR2x1_ASAP7_75t_L 126.198 112.590 12
spare_12_buf1 BUFx2_ASAP7_75t_L 126.900 112.860 12
spare_12_flop1 SDFHx1_ASAP7_75t_L 125.604 113.130 12
spare_12_tiehi1 TIEHIx1_ASAP7_75t_L 128.304 112.860 12
spare_12_tielo1 TIELOx1_ASAP7_75t_L 128.466 112.860 12
spare_13_nand1 NAND2x1_ASAP7_75t_L 49.356 120.960 13
spare_13_nand2 NAND2x1_ASAP7_75t_L 49.680 120.960 13
spare_13_nor1 NOR2x1_ASAP7_75t_L 50.328 121.230 13
spare_13_nor2 NOR2x1_ASAP7_75t_L 50.544 120.960 13
spare_13_inv1 INVx2_ASAP7_75t_L 50.868 121.230 13
spare_13_inv2 INVx2_ASAP7_75t_L 51.030 120.960 13
spare_13_ao1 AO22x1_ASAP7_75t_L 51.246 121.230 13
spare_13_xor1 XOR2x1_ASAP7_75t_L 52.110 120.960 13
spare_13_buf1 BUFx2_ASAP7_75t_L 52.434 121.230 13
spare_13_flop1 SDFHx1_ASAP7_75t_L 53.136 120.960 13
spare_13_tiehi1 TIEHIx1_ASAP7_75t_L 54.054 120.690 13
spare_13_tielo1 TIELOx1_ASAP7_75t_L 54.216 120.690 13
spare_14_nand1 NAND2x1_ASAP7_75t_L 273.672 2.160 14
spare_14_nand2 NAND2x1_ASAP7_75t_L 273.996 2.160 14
spare_14_nor1 NOR2x1_ASAP7_75t_L 274.320 2.160 14
spare_14_nor2 NOR2x1_ASAP7_75t_L 274.644 2.160 14
spare_14_inv1 INVx2_ASAP7_75t_L 274.968 2.160 14
spare_14_inv2 INVx2_ASAP7_75t_L 275.184 2.160 14
spare_14_ao1 AO22x1_ASAP7_75t_L 275.346 2.430 14
spare_14_xor1 XOR2x1_ASAP7_75t_L 275.832 2.430 14
spare_14_buf1 BUFx2_ASAP7_75t_L 276.480 2.160 14
spare_14_tiehi1 TIEHIx1_ASAP7_75t_L 276.804 1.890 14
spare_14_tielo1 TIELOx1_ASAP7_75t_L 276.912 2.160 14
spare_15_nand1 NAND2x1_ASAP7_75t_L 161.028 2.160 15
spare_15_nand2 NAND2x1_ASAP7_75t_L 161.352 2.160 15
spare_15_nor1 NOR2x1_ASAP7_75t_L 161.676 2.160 15
spare_15_nor2 NOR2x1_ASAP7_75t_L 162.000 2.160 15
spare_15_inv1 INVx2_ASAP7_75t_L 162.324 2.160 15
spare_15_inv2 INVx2_ASAP7_75t_L 162.540 2.160 15
spare_15_ao1 AO22x1_ASAP7_75t_L 162.756 2.160 15
spare_15_xor1 XOR2x1_ASAP7_75t_L 163.242 2.160 15
spare_15_buf1 BUFx2_ASAP7_75t_L 163.890 2.160 15
spare_15_tiehi1 TIEHIx1_ASAP7_75t_L 164.160 2.160 15
spare_15_tielo1 TIELOx1_ASAP7_75t_L 164.430 1.890 15
spare_16_nand1 NAND2x1_ASAP7_75t_L 64.746 2.430 16
spare_16_nand2 NAND2x1_ASAP7_75t_L 65.070 2.430 16
spare_16_nor1 NOR2x1_ASAP7_75t_L 65.394 2.430 16
spare_16_nor2 NOR2x1_ASAP7_75t_L 65.718 2.430 16
spare_16_inv1 INVx2_ASAP7_75t_L 66.042 2.430 16
spare_16_inv2 INVx2_ASAP7_75t_L 66.258 2.430 16
spare_16_ao1 AO22x1_ASAP7_75t_L 66.474 2.430 16
spare_16_xor1 XOR2x1_ASAP7_75t_L 66.960 2.430 16
spare_16_buf1 BUFx2_ASAP7_75t_L 67.608 2.430 16
spare_16_tiehi1 TIEHIx1_ASAP7_75t_L 68.364 1.890 16
spare_16_tielo1 TIELOx1_ASAP7_75t_L 67.932 1.890 16
spare_17_nand1 NAND2x1_ASAP7_75t_L 242.460 126.360 17
spare_17_nand2 NAND2x1_ASAP7_75t_L 243.324 126.090 17
spare_17_nor1 NOR2x1_ASAP7_75t_L 243.270 125.820 17
spare_17_nor2 NOR2x1_ASAP7_75t_L 243.432 126.360 17
spare_17_inv1 INVx2_ASAP7_75t_L 243.756 126.360 17
spare_17_inv2 INVx2_ASAP7_75t_L 243.972 126.360 17
spare_17_ao1 AO22x1_ASAP7_75t_L 244.134 125.820 17
spare_17_xor1 XOR2x1_ASAP7_75t_L 244.782 126.360 17
spare_17_buf1 BUFx2_ASAP7_75t_L 245.268 126.090 17
spare_17_flop1 SDFHx1_ASAP7_75t_L 245.592 126.360 17
spare_17_tiehi1 TIEHIx1_ASAP7_75t_L 246.942 126.090 17
spare_17_tielo1 TIELOx1_ASAP7_75t_L 247.104 126.090 17
spare_18_nand1 NAND2x1_ASAP7_75t_L 87.642 122.850 18
spare_18_nand2 NAND2x1_ASAP7_75t_L 88.236 122.040 18
spare_18_nor1 NOR2x1_ASAP7_75t_L 88.560 122.310 18
spare_18_nor2 NOR2x1_ASAP7_75t_L 88.884 122.310 18
spare_18_inv1 INVx2_ASAP7_75t_L 89.208 122.310 18
spare_18_inv2 INVx2_ASAP7_75t_L 89.748 122.580 18
spare_18_ao1 AO22x1_ASAP7_75t_L 89.586 122.040 18
spare_18_xor1 XOR2x1_ASAP7_75t_L 90.126 123.120 18
spare_18_buf1 BUFx2_ASAP7_75t_L 90.612 122.310 18
spare_18_flop1 SDFHx1_ASAP7_75t_L 90.990 122.850 18
spare_18_tiehi1 TIEHIx1_ASAP7_75t_L 92.232 122.310 18
spare_18_tielo1 TIELOx1_ASAP7_75t_L 92.556 122.580 18
spare_19_nand1 NAND2x1_ASAP7_75t_L 252.234 88.290 19
spare_19_nand2 NAND2x1_ASAP7_75t_L 252.558 88.290 19
spare_19_nor1 NOR2x1_ASAP7_75t_L 252.882 88.290 19
spare_19_nor2 NOR2x1_ASAP7_75t_L 253.206 88.290 19
spare_19_inv1 INVx2_ASAP7_75t_L 253.530 88.290 19
spare_19_inv2 INVx2_ASAP7_75t_L 253.746 88.290 19
spare_19_ao1 AO22x1_ASAP7_75t_L 253.962 88.290 19
spare_19_xor1 XOR2x1_ASAP7_75t_L 254.448 88.020 19
spare_19_buf1 BUFx2_ASAP7_75t_L 255.096 88.290 19
spare_19_flop1 SDFHx1_ASAP7_75t_L 255.366 88.290 19
spare_19_tiehi1 TIEHIx1_ASAP7_75t_L 256.716 88.290 19
spare_19_tielo1 TIELOx1_ASAP7_75t_L 256.878 88.290 19
spare_20_nand1 NAND2x1_ASAP7_75t_L 297.108 93.150 20
spare_20_nand2 NAND2x1_ASAP7_75t_L 297.432 93.150 20
spare_20_nor1 NOR2x1_ASAP7_75t_L 297.756 93.150 20
spare_20_nor2 NOR2x1_ASAP7_75t_L 298.080 93.150 20
spare_20_inv1 INVx2_ASAP7_75t_L 298.404 93.150 20
spare_20_inv2 INVx2_ASAP7_75t_L 298.620 93.150 20
spare_20_ao1 AO22x1_ASAP7_75t_L 298.836 93.150 20
spare_20_xor1 XOR2x1_ASAP7_75t_L 299.214 92.880 20
spare_20_buf1 BUFx2_ASAP7_75t_L 299.970 93.690 20
spare_20_flop1 SDFHx1_ASAP7_75t_L 301.212 92.880 20
spare_20_tiehi1 TIEHIx1_ASAP7_75t_L 301.752 93.150 20
spare_20_tielo1 TIELOx1_ASAP7_75t_L 301.914 93.150 20
spare_21_nand1 NAND2x1_ASAP7_75t_L 4.266 111.510 21
spare_21_nand2 NAND2x1_ASAP7_75t_L 4.752 111.780 21
spare_21_nor1 NOR2x1_ASAP7_75t_L 5.076 111.510 21
spare_21_nor2 NOR2x1_ASAP7_75t_L 5.400 110.970 21
spare_21_inv1 INVx2_ASAP7_75t_L 5.724 110.970 21
spare_21_inv2 INVx2_ASAP7_75t_L 5.940 110.970 21
spare_21_ao1 AO22x1_ASAP7_75t_L 6.156 111.510 21
spare_21_xor1 XOR2x1_ASAP7_75t_L 6.642 111.510 21
spare_21_buf1 BUFx2_ASAP7_75t_L 7.290 111.240 21
spare_21_flop1 SDFHx1_ASAP7_75t_L 7.560 112.050 21
spare_21_tiehi1 TIEHIx1_ASAP7_75t_L 9.342 111.240 21
spare_21_tielo1 TIELOx1_ASAP7_75t_L 9.072 111.510 21
