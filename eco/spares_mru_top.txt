# spare cells of mru_top (name, master, x and y of the origin in um, cluster), written by
# flow/eco/spares.tcl in the stage mru_top-change-patch and copied by make eco-spare-lists
spare_1_nand1 NAND2x1_ASAP7_75t_L 155.790 91.530 1
spare_1_nand2 NAND2x1_ASAP7_75t_L 156.114 92.070 1
spare_1_nor1 NOR2x1_ASAP7_75t_L 156.114 91.800 1
spare_1_nor2 NOR2x1_ASAP7_75t_L 156.600 92.070 1
spare_1_inv1 INVx2_ASAP7_75t_L 157.302 92.070 1
spare_1_inv2 INVx2_ASAP7_75t_L 157.302 91.530 1
spare_1_ao1 AO22x1_ASAP7_75t_L 157.410 91.800 1
spare_1_xor1 XOR2x1_ASAP7_75t_L 158.436 91.800 1
spare_1_buf1 BUFx2_ASAP7_75t_L 158.652 92.070 1
spare_1_flop1 SDFHx1_ASAP7_75t_L 157.896 90.990 1
spare_1_tiehi1 TIEHIx1_ASAP7_75t_L 160.272 91.800 1
spare_1_tielo1 TIELOx1_ASAP7_75t_L 160.434 91.800 1
spare_2_nand1 NAND2x1_ASAP7_75t_L 313.632 2.160 2
spare_2_nand2 NAND2x1_ASAP7_75t_L 313.956 2.160 2
spare_2_nor1 NOR2x1_ASAP7_75t_L 314.280 2.160 2
spare_2_nor2 NOR2x1_ASAP7_75t_L 314.604 2.160 2
spare_2_inv1 INVx2_ASAP7_75t_L 315.144 1.890 2
spare_2_inv2 INVx2_ASAP7_75t_L 315.144 2.160 2
spare_2_ao1 AO22x1_ASAP7_75t_L 315.360 2.160 2
spare_2_xor1 XOR2x1_ASAP7_75t_L 315.846 2.160 2
spare_2_buf1 BUFx2_ASAP7_75t_L 316.494 2.160 2
spare_2_tiehi1 TIEHIx1_ASAP7_75t_L 316.764 2.160 2
spare_2_tielo1 TIELOx1_ASAP7_75t_L 316.926 2.160 2
spare_3_nand1 NAND2x1_ASAP7_75t_L 35.640 2.160 3
spare_3_nand2 NAND2x1_ASAP7_75t_L 35.856 1.890 3
spare_3_nor1 NOR2x1_ASAP7_75t_L 36.180 1.890 3
spare_3_nor2 NOR2x1_ASAP7_75t_L 36.612 2.160 3
spare_3_inv1 INVx2_ASAP7_75t_L 36.936 2.160 3
spare_3_inv2 INVx2_ASAP7_75t_L 37.152 2.160 3
spare_3_ao1 AO22x1_ASAP7_75t_L 37.368 2.160 3
spare_3_xor1 XOR2x1_ASAP7_75t_L 37.854 2.160 3
spare_3_buf1 BUFx2_ASAP7_75t_L 38.502 2.160 3
spare_3_tiehi1 TIEHIx1_ASAP7_75t_L 38.772 2.160 3
spare_3_tielo1 TIELOx1_ASAP7_75t_L 38.934 2.160 3
spare_4_nand1 NAND2x1_ASAP7_75t_L 281.880 124.200 4
spare_4_nand2 NAND2x1_ASAP7_75t_L 282.204 124.200 4
spare_4_nor1 NOR2x1_ASAP7_75t_L 282.150 124.740 4
spare_4_nor2 NOR2x1_ASAP7_75t_L 282.690 123.930 4
spare_4_inv1 INVx2_ASAP7_75t_L 283.014 123.930 4
spare_4_inv2 INVx2_ASAP7_75t_L 283.014 124.740 4
spare_4_ao1 AO22x1_ASAP7_75t_L 283.230 123.930 4
spare_4_xor1 XOR2x1_ASAP7_75t_L 283.716 124.740 4
spare_4_buf1 BUFx2_ASAP7_75t_L 284.364 124.470 4
spare_4_flop1 SDFHx1_ASAP7_75t_L 284.634 124.200 4
spare_4_tiehi1 TIEHIx1_ASAP7_75t_L 285.984 124.200 4
spare_4_tielo1 TIELOx1_ASAP7_75t_L 286.146 124.200 4
spare_5_nand1 NAND2x1_ASAP7_75t_L 34.128 95.580 5
spare_5_nand2 NAND2x1_ASAP7_75t_L 34.452 95.580 5
spare_5_nor1 NOR2x1_ASAP7_75t_L 34.776 95.580 5
spare_5_nor2 NOR2x1_ASAP7_75t_L 35.100 95.580 5
spare_5_inv1 INVx2_ASAP7_75t_L 35.424 95.580 5
spare_5_inv2 INVx2_ASAP7_75t_L 35.640 95.580 5
spare_5_ao1 AO22x1_ASAP7_75t_L 35.856 95.310 5
spare_5_xor1 XOR2x1_ASAP7_75t_L 36.342 95.850 5
spare_5_buf1 BUFx2_ASAP7_75t_L 36.990 95.310 5
spare_5_flop1 SDFHx1_ASAP7_75t_L 37.260 95.580 5
spare_5_tiehi1 TIEHIx1_ASAP7_75t_L 38.610 95.580 5
spare_5_tielo1 TIELOx1_ASAP7_75t_L 38.772 95.580 5
spare_6_nand1 NAND2x1_ASAP7_75t_L 217.566 2.160 6
spare_6_nand2 NAND2x1_ASAP7_75t_L 217.890 2.160 6
spare_6_nor1 NOR2x1_ASAP7_75t_L 218.322 1.890 6
spare_6_nor2 NOR2x1_ASAP7_75t_L 218.646 1.890 6
spare_6_inv1 INVx2_ASAP7_75t_L 218.862 2.160 6
spare_6_inv2 INVx2_ASAP7_75t_L 219.078 2.430 6
spare_6_ao1 AO22x1_ASAP7_75t_L 219.078 2.160 6
spare_6_xor1 XOR2x1_ASAP7_75t_L 219.942 2.160 6
spare_6_buf1 BUFx2_ASAP7_75t_L 220.590 2.160 6
spare_6_tiehi1 TIEHIx1_ASAP7_75t_L 220.860 2.160 6
spare_6_tielo1 TIELOx1_ASAP7_75t_L 221.022 2.160 6
spare_7_nand1 NAND2x1_ASAP7_75t_L 118.692 2.160 7
spare_7_nand2 NAND2x1_ASAP7_75t_L 119.016 2.160 7
spare_7_nor1 NOR2x1_ASAP7_75t_L 119.340 2.160 7
spare_7_nor2 NOR2x1_ASAP7_75t_L 119.664 2.160 7
spare_7_inv1 INVx2_ASAP7_75t_L 119.988 2.160 7
spare_7_inv2 INVx2_ASAP7_75t_L 120.204 2.160 7
spare_7_ao1 AO22x1_ASAP7_75t_L 120.420 2.160 7
spare_7_xor1 XOR2x1_ASAP7_75t_L 120.906 2.160 7
spare_7_buf1 BUFx2_ASAP7_75t_L 121.554 2.160 7
spare_7_tiehi1 TIEHIx1_ASAP7_75t_L 121.824 2.160 7
spare_7_tielo1 TIELOx1_ASAP7_75t_L 122.040 1.890 7
spare_8_nand1 NAND2x1_ASAP7_75t_L 71.658 91.800 8
spare_8_nand2 NAND2x1_ASAP7_75t_L 71.982 91.800 8
spare_8_nor1 NOR2x1_ASAP7_75t_L 72.306 91.800 8
spare_8_nor2 NOR2x1_ASAP7_75t_L 72.900 91.530 8
spare_8_inv1 INVx2_ASAP7_75t_L 73.008 92.340 8
spare_8_inv2 INVx2_ASAP7_75t_L 73.980 91.800 8
spare_8_ao1 AO22x1_ASAP7_75t_L 73.656 91.530 8
spare_8_xor1 XOR2x1_ASAP7_75t_L 74.304 90.990 8
spare_8_buf1 BUFx2_ASAP7_75t_L 74.844 91.800 8
spare_8_flop1 SDFHx1_ASAP7_75t_L 75.006 93.150 8
spare_8_tiehi1 TIEHIx1_ASAP7_75t_L 76.572 91.800 8
spare_8_tielo1 TIELOx1_ASAP7_75t_L 76.734 91.800 8
spare_9_nand1 NAND2x1_ASAP7_75t_L 188.460 100.440 9
spare_9_nand2 NAND2x1_ASAP7_75t_L 188.784 100.440 9
spare_9_nor1 NOR2x1_ASAP7_75t_L 188.676 99.630 9
spare_9_nor2 NOR2x1_ASAP7_75t_L 189.108 100.440 9
spare_9_inv1 INVx2_ASAP7_75t_L 189.432 100.440 9
spare_9_inv2 INVx2_ASAP7_75t_L 189.972 100.170 9
spare_9_ao1 AO22x1_ASAP7_75t_L 189.756 99.360 9
spare_9_xor1 XOR2x1_ASAP7_75t_L 190.242 99.900 9
spare_9_buf1 BUFx2_ASAP7_75t_L 190.890 100.170 9
spare_9_flop1 SDFHx1_ASAP7_75t_L 191.160 99.900 9
spare_9_tiehi1 TIEHIx1_ASAP7_75t_L 192.510 99.900 9
spare_9_tielo1 TIELOx1_ASAP7_75t_L 192.672 99.900 9
spare_10_nand1 NAND2x1_ASAP7_75t_L 178.038 123.660 10
spare_10_nand2 NAND2x1_ASAP7_75t_L 178.362 123.660 10
spare_10_nor1 NOR2x1_ASAP7_75t_L 178.524 123.390 10
spare_10_nor2 NOR2x1_ASAP7_75t_L 178.956 123.930 10
spare_10_inv1 INVx2_ASAP7_75t_L 179.280 123.390 10
spare_10_inv2 INVx2_ASAP7_75t_L 179.496 123.390 10
spare_10_ao1 AO22x1_ASAP7_75t_L 179.442 123.930 10
spare_10_xor1 XOR2x1_ASAP7_75t_L 180.306 123.120 10
spare_10_buf1 BUFx2_ASAP7_75t_L 180.684 123.660 10
spare_10_flop1 SDFHx1_ASAP7_75t_L 182.304 123.660 10
spare_10_tiehi1 TIEHIx1_ASAP7_75t_L 182.250 123.930 10
spare_10_tielo1 TIELOx1_ASAP7_75t_L 182.520 123.120 10
spare_11_nand1 NAND2x1_ASAP7_75t_L 212.382 99.630 11
spare_11_nand2 NAND2x1_ASAP7_75t_L 212.166 99.360 11
spare_11_nor1 NOR2x1_ASAP7_75t_L 213.624 99.090 11
spare_11_nor2 NOR2x1_ASAP7_75t_L 213.354 98.550 11
spare_11_inv1 INVx2_ASAP7_75t_L 213.840 99.630 11
spare_11_inv2 INVx2_ASAP7_75t_L 213.840 99.360 11
spare_11_ao1 AO22x1_ASAP7_75t_L 214.110 99.090 11
spare_11_xor1 XOR2x1_ASAP7_75t_L 214.650 99.900 11
spare_11_buf1 BUFx2_ASAP7_75t_L 215.460 99.630 11
spare_11_flop1 SDFHx1_ASAP7_75t_L 216.432 100.170 11
spare_11_tiehi1 TIEHIx1_ASAP7_75t_L 216.864 99.630 11
spare_11_tielo1 TIELOx1_ASAP7_75t_L 217.026 99.630 11
spare_12_nand1 NAND2x1_ASAP7_75t_L 127.602 112.320 12
spare_12_nand2 NAND2x1_ASAP7_75t_L 127.926 112.320 12
spare_12_nor1 NOR2x1_ASAP7_75t_L 128.520 112.590 12
spare_12_nor2 NOR2x1_ASAP7_75t_L 129.060 112.320 12
spare_12_inv1 INVx2_ASAP7_75t_L 128.952 112.050 12
spare_12_inv2 INVx2_ASAP7_75t_L 129.384 112.320 12
spare_12_ao1 AO22x1_ASAP7_75t_L 129.600 112.050 12
spare_12_xor1 XOR2x1_ASAP7_75t_L 130.086 113.130 12
spare_12_buf1 BUFx2_ASAP7_75t_L 130.734 112.320 12
spare_12_flop1 SDFHx1_ASAP7_75t_L 130.680 112.050 12
spare_12_tiehi1 TIEHIx1_ASAP7_75t_L 132.354 112.590 12
spare_12_tielo1 TIELOx1_ASAP7_75t_L 132.678 112.320 12
spare_13_nand1 NAND2x1_ASAP7_75t_L 50.922 123.660 13
spare_13_nand2 NAND2x1_ASAP7_75t_L 50.868 123.930 13
spare_13_nor1 NOR2x1_ASAP7_75t_L 51.570 124.200 13
spare_13_nor2 NOR2x1_ASAP7_75t_L 51.894 123.660 13
spare_13_inv1 INVx2_ASAP7_75t_L 52.218 123.660 13
spare_13_inv2 INVx2_ASAP7_75t_L 52.434 123.660 13
spare_13_ao1 AO22x1_ASAP7_75t_L 52.002 123.930 13
spare_13_xor1 XOR2x1_ASAP7_75t_L 52.488 123.930 13
spare_13_buf1 BUFx2_ASAP7_75t_L 54.756 123.930 13
spare_13_flop1 SDFHx1_ASAP7_75t_L 54.054 122.580 13
spare_13_tiehi1 TIEHIx1_ASAP7_75t_L 55.134 123.930 13
spare_13_tielo1 TIELOx1_ASAP7_75t_L 55.566 124.200 13
spare_14_nand1 NAND2x1_ASAP7_75t_L 88.722 115.560 14
spare_14_nand2 NAND2x1_ASAP7_75t_L 89.046 115.560 14
spare_14_nor1 NOR2x1_ASAP7_75t_L 89.478 115.290 14
spare_14_nor2 NOR2x1_ASAP7_75t_L 89.802 115.290 14
spare_14_inv1 INVx2_ASAP7_75t_L 90.126 115.290 14
spare_14_inv2 INVx2_ASAP7_75t_L 90.342 115.830 14
spare_14_ao1 AO22x1_ASAP7_75t_L 90.558 115.830 14
spare_14_xor1 XOR2x1_ASAP7_75t_L 91.044 115.560 14
spare_14_buf1 BUFx2_ASAP7_75t_L 91.692 115.830 14
spare_14_flop1 SDFHx1_ASAP7_75t_L 91.962 115.830 14
spare_14_tiehi1 TIEHIx1_ASAP7_75t_L 93.312 115.830 14
spare_14_tielo1 TIELOx1_ASAP7_75t_L 93.474 115.830 14
spare_15_nand1 NAND2x1_ASAP7_75t_L 275.778 2.160 15
spare_15_nand2 NAND2x1_ASAP7_75t_L 276.102 2.430 15
spare_15_nor1 NOR2x1_ASAP7_75t_L 276.426 2.160 15
spare_15_nor2 NOR2x1_ASAP7_75t_L 276.750 2.160 15
spare_15_inv1 INVx2_ASAP7_75t_L 277.236 1.890 15
spare_15_inv2 INVx2_ASAP7_75t_L 277.290 2.160 15
spare_15_ao1 AO22x1_ASAP7_75t_L 277.506 2.160 15
spare_15_xor1 XOR2x1_ASAP7_75t_L 277.992 2.160 15
spare_15_buf1 BUFx2_ASAP7_75t_L 278.640 2.160 15
spare_15_tiehi1 TIEHIx1_ASAP7_75t_L 278.910 2.160 15
spare_15_tielo1 TIELOx1_ASAP7_75t_L 279.072 2.160 15
spare_16_nand1 NAND2x1_ASAP7_75t_L 172.260 1.080 16
spare_16_nand2 NAND2x1_ASAP7_75t_L 172.584 1.080 16
spare_16_nor1 NOR2x1_ASAP7_75t_L 172.908 1.080 16
spare_16_nor2 NOR2x1_ASAP7_75t_L 173.232 1.080 16
spare_16_inv1 INVx2_ASAP7_75t_L 173.556 1.080 16
spare_16_inv2 INVx2_ASAP7_75t_L 173.772 1.080 16
spare_16_ao1 AO22x1_ASAP7_75t_L 173.988 1.080 16
spare_16_xor1 XOR2x1_ASAP7_75t_L 174.474 1.620 16
spare_16_buf1 BUFx2_ASAP7_75t_L 175.014 1.350 16
spare_16_tiehi1 TIEHIx1_ASAP7_75t_L 175.284 1.620 16
spare_16_tielo1 TIELOx1_ASAP7_75t_L 175.554 1.890 16
spare_17_nand1 NAND2x1_ASAP7_75t_L 71.712 2.160 17
spare_17_nand2 NAND2x1_ASAP7_75t_L 72.036 2.160 17
spare_17_nor1 NOR2x1_ASAP7_75t_L 72.360 2.160 17
spare_17_nor2 NOR2x1_ASAP7_75t_L 72.684 2.160 17
spare_17_inv1 INVx2_ASAP7_75t_L 73.008 2.160 17
spare_17_inv2 INVx2_ASAP7_75t_L 73.224 2.160 17
spare_17_ao1 AO22x1_ASAP7_75t_L 73.548 1.890 17
spare_17_xor1 XOR2x1_ASAP7_75t_L 73.926 2.160 17
spare_17_buf1 BUFx2_ASAP7_75t_L 74.574 2.430 17
spare_17_tiehi1 TIEHIx1_ASAP7_75t_L 74.844 2.430 17
spare_17_tielo1 TIELOx1_ASAP7_75t_L 75.006 2.160 17
spare_18_nand1 NAND2x1_ASAP7_75t_L 237.546 123.120 18
spare_18_nand2 NAND2x1_ASAP7_75t_L 237.870 123.390 18
spare_18_nor1 NOR2x1_ASAP7_75t_L 238.194 123.390 18
spare_18_nor2 NOR2x1_ASAP7_75t_L 238.464 123.660 18
spare_18_inv1 INVx2_ASAP7_75t_L 238.842 122.850 18
spare_18_inv2 INVx2_ASAP7_75t_L 239.058 122.850 18
spare_18_ao1 AO22x1_ASAP7_75t_L 239.220 123.120 18
spare_18_xor1 XOR2x1_ASAP7_75t_L 239.598 123.930 18
spare_18_buf1 BUFx2_ASAP7_75t_L 240.138 123.390 18
spare_18_flop1 SDFHx1_ASAP7_75t_L 240.246 123.930 18
spare_18_tiehi1 TIEHIx1_ASAP7_75t_L 242.136 123.390 18
spare_18_tielo1 TIELOx1_ASAP7_75t_L 242.298 123.390 18
spare_19_nand1 NAND2x1_ASAP7_75t_L 249.534 83.700 19
spare_19_nand2 NAND2x1_ASAP7_75t_L 249.966 83.970 19
spare_19_nor1 NOR2x1_ASAP7_75t_L 250.290 84.240 19
spare_19_nor2 NOR2x1_ASAP7_75t_L 250.668 83.430 19
spare_19_inv1 INVx2_ASAP7_75t_L 250.938 83.970 19
spare_19_inv2 INVx2_ASAP7_75t_L 251.154 83.430 19
spare_19_ao1 AO22x1_ASAP7_75t_L 251.208 83.700 19
spare_19_xor1 XOR2x1_ASAP7_75t_L 252.342 83.700 19
spare_19_buf1 BUFx2_ASAP7_75t_L 252.990 83.700 19
spare_19_flop1 SDFHx1_ASAP7_75t_L 252.774 83.970 19
spare_19_tiehi1 TIEHIx1_ASAP7_75t_L 254.124 83.430 19
spare_19_tielo1 TIELOx1_ASAP7_75t_L 254.286 83.430 19
spare_20_nand1 NAND2x1_ASAP7_75t_L 291.168 89.370 20
spare_20_nand2 NAND2x1_ASAP7_75t_L 291.492 89.370 20
spare_20_nor1 NOR2x1_ASAP7_75t_L 291.816 89.370 20
spare_20_nor2 NOR2x1_ASAP7_75t_L 292.140 89.370 20
spare_20_inv1 INVx2_ASAP7_75t_L 292.464 89.370 20
spare_20_inv2 INVx2_ASAP7_75t_L 292.680 89.370 20
spare_20_ao1 AO22x1_ASAP7_75t_L 292.896 89.640 20
spare_20_xor1 XOR2x1_ASAP7_75t_L 293.382 89.640 20
spare_20_buf1 BUFx2_ASAP7_75t_L 294.030 89.370 20
spare_20_flop1 SDFHx1_ASAP7_75t_L 294.300 89.370 20
spare_20_tiehi1 TIEHIx1_ASAP7_75t_L 295.650 89.370 20
spare_20_tielo1 TIELOx1_ASAP7_75t_L 295.812 89.370 20
spare_21_nand1 NAND2x1_ASAP7_75t_L 1.782 113.130 21
spare_21_nand2 NAND2x1_ASAP7_75t_L 1.458 112.860 21
spare_21_nor1 NOR2x1_ASAP7_75t_L 1.458 114.750 21
spare_21_nor2 NOR2x1_ASAP7_75t_L 1.458 113.130 21
spare_21_inv1 INVx2_ASAP7_75t_L 1.188 115.290 21
spare_21_inv2 INVx2_ASAP7_75t_L 1.458 113.400 21
spare_21_ao1 AO22x1_ASAP7_75t_L 1.458 114.480 21
spare_21_xor1 XOR2x1_ASAP7_75t_L 1.782 114.210 21
spare_21_buf1 BUFx2_ASAP7_75t_L 2.430 113.670 21
spare_21_flop1 SDFHx1_ASAP7_75t_L 4.374 113.940 21
spare_21_tiehi1 TIEHIx1_ASAP7_75t_L 3.888 113.940 21
spare_21_tielo1 TIELOx1_ASAP7_75t_L 4.050 113.940 21
