# spare cells of mru_port (name, master, x and y of the origin in um, cluster), written by
# flow/eco/spares.tcl in the stage mru_port-change-spares and copied by make eco-spare-lists
spare_1_nand1 NAND2x1_ASAP7_75t_L 28.404 34.020 1
spare_1_nand2 NAND2x1_ASAP7_75t_L 29.646 36.450 1
spare_1_nor1 NOR2x1_ASAP7_75t_L 30.564 35.370 1
spare_1_nor2 NOR2x1_ASAP7_75t_L 30.456 35.100 1
spare_1_inv1 INVx2_ASAP7_75t_L 30.564 34.290 1
spare_1_inv2 INVx2_ASAP7_75t_L 30.942 35.640 1
spare_1_ao1 AO22x1_ASAP7_75t_L 30.996 34.290 1
spare_1_xor1 XOR2x1_ASAP7_75t_L 31.698 35.370 1
spare_1_buf1 BUFx2_ASAP7_75t_L 32.076 34.290 1
spare_1_flop1 SDFHx1_ASAP7_75t_L 32.400 33.480 1
spare_1_tiehi1 TIEHIx1_ASAP7_75t_L 33.264 34.830 1
spare_1_tielo1 TIELOx1_ASAP7_75t_L 33.750 35.640 1
spare_2_nand1 NAND2x1_ASAP7_75t_L 58.590 67.770 2
spare_2_nand2 NAND2x1_ASAP7_75t_L 57.834 68.040 2
spare_2_nor1 NOR2x1_ASAP7_75t_L 59.400 68.310 2
spare_2_nor2 NOR2x1_ASAP7_75t_L 60.804 67.500 2
spare_2_inv1 INVx2_ASAP7_75t_L 58.806 66.690 2
spare_2_inv2 INVx2_ASAP7_75t_L 60.048 68.580 2
spare_2_ao1 AO22x1_ASAP7_75t_L 61.506 67.500 2
spare_2_xor1 XOR2x1_ASAP7_75t_L 60.318 68.580 2
spare_2_buf1 BUFx2_ASAP7_75t_L 61.722 67.230 2
spare_2_flop1 SDFHx1_ASAP7_75t_L 61.236 59.940 2
spare_2_tiehi1 TIEHIx1_ASAP7_75t_L 62.100 67.500 2
spare_2_tielo1 TIELOx1_ASAP7_75t_L 62.964 67.770 2
spare_3_nand1 NAND2x1_ASAP7_75t_L 16.254 63.720 3
spare_3_nand2 NAND2x1_ASAP7_75t_L 17.172 63.720 3
spare_3_nor1 NOR2x1_ASAP7_75t_L 17.496 64.260 3
spare_3_nor2 NOR2x1_ASAP7_75t_L 17.820 63.450 3
spare_3_inv1 INVx2_ASAP7_75t_L 17.388 63.450 3
spare_3_inv2 INVx2_ASAP7_75t_L 17.604 63.450 3
spare_3_ao1 AO22x1_ASAP7_75t_L 18.468 63.990 3
spare_3_xor1 XOR2x1_ASAP7_75t_L 18.576 64.260 3
spare_3_buf1 BUFx2_ASAP7_75t_L 19.710 63.720 3
spare_3_flop1 SDFHx1_ASAP7_75t_L 12.906 63.990 3
spare_3_tiehi1 TIEHIx1_ASAP7_75t_L 20.844 63.720 3
spare_3_tielo1 TIELOx1_ASAP7_75t_L 21.276 63.450 3
spare_4_nand1 NAND2x1_ASAP7_75t_L 59.130 9.180 4
spare_4_nand2 NAND2x1_ASAP7_75t_L 59.454 9.180 4
spare_4_nor1 NOR2x1_ASAP7_75t_L 60.642 8.100 4
spare_4_nor2 NOR2x1_ASAP7_75t_L 59.886 10.260 4
spare_4_inv1 INVx2_ASAP7_75t_L 59.724 8.370 4
spare_4_inv2 INVx2_ASAP7_75t_L 59.184 8.640 4
spare_4_ao1 AO22x1_ASAP7_75t_L 59.832 8.100 4
spare_4_xor1 XOR2x1_ASAP7_75t_L 61.452 7.830 4
spare_4_buf1 BUFx2_ASAP7_75t_L 62.100 8.640 4
spare_4_flop1 SDFHx1_ASAP7_75t_L 63.396 7.290 4
spare_4_tiehi1 TIEHIx1_ASAP7_75t_L 63.558 8.370 4
spare_4_tielo1 TIELOx1_ASAP7_75t_L 63.558 8.640 4
spare_5_nand1 NAND2x1_ASAP7_75t_L 8.910 20.250 5
spare_5_nand2 NAND2x1_ASAP7_75t_L 9.126 19.980 5
spare_5_nor1 NOR2x1_ASAP7_75t_L 14.958 14.040 5
spare_5_nor2 NOR2x1_ASAP7_75t_L 10.638 17.820 5
spare_5_inv1 INVx2_ASAP7_75t_L 9.612 15.930 5
spare_5_inv2 INVx2_ASAP7_75t_L 10.962 13.770 5
spare_5_ao1 AO22x1_ASAP7_75t_L 12.582 16.200 5
spare_5_xor1 XOR2x1_ASAP7_75t_L 12.420 17.550 5
spare_5_buf1 BUFx2_ASAP7_75t_L 14.094 14.040 5
spare_5_flop1 SDFHx1_ASAP7_75t_L 16.740 18.090 5
spare_5_tiehi1 TIEHIx1_ASAP7_75t_L 13.122 15.120 5
spare_5_tielo1 TIELOx1_ASAP7_75t_L 12.960 13.500 5
spare_6_nand1 NAND2x1_ASAP7_75t_L 34.074 63.450 6
spare_6_nand2 NAND2x1_ASAP7_75t_L 34.236 63.720 6
spare_6_nor1 NOR2x1_ASAP7_75t_L 34.560 63.720 6
spare_6_nor2 NOR2x1_ASAP7_75t_L 34.884 63.720 6
spare_6_inv1 INVx2_ASAP7_75t_L 35.100 63.990 6
spare_6_inv2 INVx2_ASAP7_75t_L 35.316 63.990 6
spare_6_ao1 AO22x1_ASAP7_75t_L 35.802 62.910 6
spare_6_xor1 XOR2x1_ASAP7_75t_L 36.180 63.990 6
spare_6_buf1 BUFx2_ASAP7_75t_L 37.152 63.720 6
spare_6_flop1 SDFHx1_ASAP7_75t_L 37.206 61.560 6
spare_6_tiehi1 TIEHIx1_ASAP7_75t_L 38.826 63.720 6
spare_6_tielo1 TIELOx1_ASAP7_75t_L 38.718 63.450 6
spare_7_nand1 NAND2x1_ASAP7_75t_L 31.644 9.450 7
spare_7_nand2 NAND2x1_ASAP7_75t_L 31.536 9.990 7
spare_7_nor1 NOR2x1_ASAP7_75t_L 31.752 10.260 7
spare_7_nor2 NOR2x1_ASAP7_75t_L 32.238 10.800 7
spare_7_inv1 INVx2_ASAP7_75t_L 33.912 10.800 7
spare_7_inv2 INVx2_ASAP7_75t_L 33.210 9.990 7
spare_7_ao1 AO22x1_ASAP7_75t_L 33.372 11.070 7
spare_7_xor1 XOR2x1_ASAP7_75t_L 33.534 9.990 7
spare_7_buf1 BUFx2_ASAP7_75t_L 34.938 10.530 7
spare_7_flop1 SDFHx1_ASAP7_75t_L 38.016 14.850 7
spare_7_tiehi1 TIEHIx1_ASAP7_75t_L 36.504 10.800 7
spare_7_tielo1 TIELOx1_ASAP7_75t_L 36.504 10.260 7
spare_8_nand1 NAND2x1_ASAP7_75t_L 8.424 38.610 8
spare_8_nand2 NAND2x1_ASAP7_75t_L 9.882 36.450 8
spare_8_nor1 NOR2x1_ASAP7_75t_L 9.828 39.150 8
spare_8_nor2 NOR2x1_ASAP7_75t_L 10.206 38.880 8
spare_8_inv1 INVx2_ASAP7_75t_L 10.314 37.260 8
spare_8_inv2 INVx2_ASAP7_75t_L 11.394 37.530 8
spare_8_ao1 AO22x1_ASAP7_75t_L 11.124 36.990 8
spare_8_xor1 XOR2x1_ASAP7_75t_L 11.934 36.990 8
spare_8_buf1 BUFx2_ASAP7_75t_L 12.366 38.610 8
spare_8_flop1 SDFHx1_ASAP7_75t_L 12.042 33.210 8
spare_8_tiehi1 TIEHIx1_ASAP7_75t_L 13.824 38.070 8
spare_8_tielo1 TIELOx1_ASAP7_75t_L 14.418 38.070 8
spare_9_nand1 NAND2x1_ASAP7_75t_L 48.762 48.870 9
spare_9_nand2 NAND2x1_ASAP7_75t_L 49.086 48.870 9
spare_9_nor1 NOR2x1_ASAP7_75t_L 49.140 49.140 9
spare_9_nor2 NOR2x1_ASAP7_75t_L 49.896 49.140 9
spare_9_inv1 INVx2_ASAP7_75t_L 50.166 47.790 9
spare_9_inv2 INVx2_ASAP7_75t_L 50.220 49.140 9
spare_9_ao1 AO22x1_ASAP7_75t_L 51.408 48.330 9
spare_9_xor1 XOR2x1_ASAP7_75t_L 49.680 48.870 9
spare_9_buf1 BUFx2_ASAP7_75t_L 51.894 48.600 9
spare_9_flop1 SDFHx1_ASAP7_75t_L 51.894 50.490 9
spare_9_tiehi1 TIEHIx1_ASAP7_75t_L 53.406 48.330 9
spare_9_tielo1 TIELOx1_ASAP7_75t_L 53.568 48.330 9
spare_10_nand1 NAND2x1_ASAP7_75t_L 48.924 27.000 10
spare_10_nand2 NAND2x1_ASAP7_75t_L 49.356 25.920 10
spare_10_nor1 NOR2x1_ASAP7_75t_L 50.274 26.460 10
spare_10_nor2 NOR2x1_ASAP7_75t_L 50.328 26.190 10
spare_10_inv1 INVx2_ASAP7_75t_L 50.490 26.730 10
spare_10_inv2 INVx2_ASAP7_75t_L 50.652 26.460 10
spare_10_ao1 AO22x1_ASAP7_75t_L 50.922 26.730 10
spare_10_xor1 XOR2x1_ASAP7_75t_L 51.678 27.000 10
spare_10_buf1 BUFx2_ASAP7_75t_L 52.272 26.730 10
spare_10_flop1 SDFHx1_ASAP7_75t_L 53.028 24.840 10
spare_10_tiehi1 TIEHIx1_ASAP7_75t_L 53.676 25.920 10
spare_10_tielo1 TIELOx1_ASAP7_75t_L 53.514 25.920 10
