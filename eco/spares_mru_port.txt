# spare cells of mru_port (name, master, x and y of the origin in um, cluster), written by
# flow/eco/spares.tcl in the stage mru_port-change-spares and copied by make eco-spare-lists
spare_1_nand1 NAND2x1_ASAP7_75t_L 29.322 32.670 1
spare_1_nand2 NAND2x1_ASAP7_75t_L 30.402 32.940 1
spare_1_nor1 NOR2x1_ASAP7_75t_L 30.132 33.480 1
spare_1_nor2 NOR2x1_ASAP7_75t_L 30.834 34.020 1
spare_1_inv1 INVx2_ASAP7_75t_L 31.104 33.210 1
spare_1_inv2 INVx2_ASAP7_75t_L 31.374 32.940 1
spare_1_ao1 AO22x1_ASAP7_75t_L 31.320 33.210 1
spare_1_xor1 XOR2x1_ASAP7_75t_L 32.076 34.020 1
spare_1_buf1 BUFx2_ASAP7_75t_L 32.724 33.480 1
spare_1_flop1 SDFHx1_ASAP7_75t_L 32.994 33.480 1
spare_1_tiehi1 TIEHIx1_ASAP7_75t_L 34.344 33.210 1
spare_1_tielo1 TIELOx1_ASAP7_75t_L 34.452 33.480 1
spare_2_nand1 NAND2x1_ASAP7_75t_L 59.724 61.830 2
spare_2_nand2 NAND2x1_ASAP7_75t_L 60.156 62.640 2
spare_2_nor1 NOR2x1_ASAP7_75t_L 61.452 61.830 2
spare_2_nor2 NOR2x1_ASAP7_75t_L 60.912 62.910 2
spare_2_inv1 INVx2_ASAP7_75t_L 61.830 61.290 2
spare_2_inv2 INVx2_ASAP7_75t_L 61.236 59.940 2
spare_2_ao1 AO22x1_ASAP7_75t_L 61.236 62.640 2
spare_2_xor1 XOR2x1_ASAP7_75t_L 63.828 62.100 2
spare_2_buf1 BUFx2_ASAP7_75t_L 62.640 61.560 2
spare_2_flop1 SDFHx1_ASAP7_75t_L 61.452 59.940 2
spare_2_tiehi1 TIEHIx1_ASAP7_75t_L 64.206 61.830 2
spare_2_tielo1 TIELOx1_ASAP7_75t_L 64.044 61.830 2
spare_3_nand1 NAND2x1_ASAP7_75t_L 13.176 62.100 3
spare_3_nand2 NAND2x1_ASAP7_75t_L 13.446 61.560 3
spare_3_nor1 NOR2x1_ASAP7_75t_L 13.554 62.100 3
spare_3_nor2 NOR2x1_ASAP7_75t_L 13.770 61.560 3
spare_3_inv1 INVx2_ASAP7_75t_L 14.418 61.020 3
spare_3_inv2 INVx2_ASAP7_75t_L 14.958 61.830 3
spare_3_ao1 AO22x1_ASAP7_75t_L 13.932 61.290 3
spare_3_xor1 XOR2x1_ASAP7_75t_L 15.768 62.370 3
spare_3_buf1 BUFx2_ASAP7_75t_L 16.038 61.560 3
spare_3_flop1 SDFHx1_ASAP7_75t_L 13.014 61.830 3
spare_3_tiehi1 TIEHIx1_ASAP7_75t_L 17.388 61.290 3
spare_3_tielo1 TIELOx1_ASAP7_75t_L 17.280 61.830 3
spare_4_nand1 NAND2x1_ASAP7_75t_L 54.972 2.430 4
spare_4_nand2 NAND2x1_ASAP7_75t_L 60.642 8.100 4
spare_4_nor1 NOR2x1_ASAP7_75t_L 59.616 9.180 4
spare_4_nor2 NOR2x1_ASAP7_75t_L 59.292 9.180 4
spare_4_inv1 INVx2_ASAP7_75t_L 57.618 2.430 4
spare_4_inv2 INVx2_ASAP7_75t_L 56.970 4.590 4
spare_4_ao1 AO22x1_ASAP7_75t_L 59.832 8.100 4
spare_4_xor1 XOR2x1_ASAP7_75t_L 61.452 7.830 4
spare_4_buf1 BUFx2_ASAP7_75t_L 56.430 1.620 4
spare_4_flop1 SDFHx1_ASAP7_75t_L 63.396 7.290 4
spare_4_tiehi1 TIEHIx1_ASAP7_75t_L 60.858 1.620 4
spare_4_tielo1 TIELOx1_ASAP7_75t_L 63.990 6.750 4
spare_5_nand1 NAND2x1_ASAP7_75t_L 10.746 17.820 5
spare_5_nand2 NAND2x1_ASAP7_75t_L 11.718 18.900 5
spare_5_nor1 NOR2x1_ASAP7_75t_L 12.582 19.170 5
spare_5_nor2 NOR2x1_ASAP7_75t_L 12.150 18.090 5
spare_5_inv1 INVx2_ASAP7_75t_L 13.014 19.170 5
spare_5_inv2 INVx2_ASAP7_75t_L 13.500 18.360 5
spare_5_ao1 AO22x1_ASAP7_75t_L 12.636 17.550 5
spare_5_xor1 XOR2x1_ASAP7_75t_L 14.256 19.710 5
spare_5_buf1 BUFx2_ASAP7_75t_L 14.904 17.550 5
spare_5_flop1 SDFHx1_ASAP7_75t_L 16.740 18.090 5
spare_5_tiehi1 TIEHIx1_ASAP7_75t_L 15.984 18.090 5
spare_5_tielo1 TIELOx1_ASAP7_75t_L 16.362 17.820 5
spare_6_nand1 NAND2x1_ASAP7_75t_L 32.346 58.860 6
spare_6_nand2 NAND2x1_ASAP7_75t_L 33.048 61.020 6
spare_6_nor1 NOR2x1_ASAP7_75t_L 33.372 61.020 6
spare_6_nor2 NOR2x1_ASAP7_75t_L 33.858 58.860 6
spare_6_inv1 INVx2_ASAP7_75t_L 33.480 59.940 6
spare_6_inv2 INVx2_ASAP7_75t_L 34.344 59.670 6
spare_6_ao1 AO22x1_ASAP7_75t_L 35.424 59.670 6
spare_6_xor1 XOR2x1_ASAP7_75t_L 34.992 59.400 6
spare_6_buf1 BUFx2_ASAP7_75t_L 35.640 59.400 6
spare_6_flop1 SDFHx1_ASAP7_75t_L 35.910 61.560 6
spare_6_tiehi1 TIEHIx1_ASAP7_75t_L 36.990 59.400 6
spare_6_tielo1 TIELOx1_ASAP7_75t_L 37.800 59.670 6
spare_7_nand1 NAND2x1_ASAP7_75t_L 32.508 5.400 7
spare_7_nand2 NAND2x1_ASAP7_75t_L 33.642 4.320 7
spare_7_nor1 NOR2x1_ASAP7_75t_L 36.450 5.670 7
spare_7_nor2 NOR2x1_ASAP7_75t_L 35.640 5.940 7
spare_7_inv1 INVx2_ASAP7_75t_L 34.074 5.940 7
spare_7_inv2 INVx2_ASAP7_75t_L 35.586 6.750 7
spare_7_ao1 AO22x1_ASAP7_75t_L 35.532 4.320 7
spare_7_xor1 XOR2x1_ASAP7_75t_L 35.964 4.590 7
spare_7_buf1 BUFx2_ASAP7_75t_L 37.746 5.940 7
spare_7_flop1 SDFHx1_ASAP7_75t_L 32.076 5.130 7
spare_7_tiehi1 TIEHIx1_ASAP7_75t_L 38.124 5.940 7
spare_7_tielo1 TIELOx1_ASAP7_75t_L 38.502 6.210 7
spare_8_nand1 NAND2x1_ASAP7_75t_L 4.536 41.850 8
spare_8_nand2 NAND2x1_ASAP7_75t_L 4.590 42.390 8
spare_8_nor1 NOR2x1_ASAP7_75t_L 5.994 40.770 8
spare_8_nor2 NOR2x1_ASAP7_75t_L 6.102 42.930 8
spare_8_inv1 INVx2_ASAP7_75t_L 6.534 43.200 8
spare_8_inv2 INVx2_ASAP7_75t_L 7.182 42.930 8
spare_8_ao1 AO22x1_ASAP7_75t_L 6.696 40.500 8
spare_8_xor1 XOR2x1_ASAP7_75t_L 7.506 40.770 8
spare_8_buf1 BUFx2_ASAP7_75t_L 7.128 41.040 8
spare_8_flop1 SDFHx1_ASAP7_75t_L 6.804 44.280 8
spare_8_tiehi1 TIEHIx1_ASAP7_75t_L 10.260 42.660 8
spare_8_tielo1 TIELOx1_ASAP7_75t_L 10.638 42.120 8
spare_9_nand1 NAND2x1_ASAP7_75t_L 55.674 44.010 9
spare_9_nand2 NAND2x1_ASAP7_75t_L 55.998 43.470 9
spare_9_nor1 NOR2x1_ASAP7_75t_L 56.322 43.470 9
spare_9_nor2 NOR2x1_ASAP7_75t_L 56.430 42.660 9
spare_9_inv1 INVx2_ASAP7_75t_L 56.214 43.740 9
spare_9_inv2 INVx2_ASAP7_75t_L 56.700 42.930 9
spare_9_ao1 AO22x1_ASAP7_75t_L 57.132 43.470 9
spare_9_xor1 XOR2x1_ASAP7_75t_L 56.862 43.200 9
spare_9_buf1 BUFx2_ASAP7_75t_L 58.428 44.280 9
spare_9_flop1 SDFHx1_ASAP7_75t_L 56.646 39.690 9
spare_9_tiehi1 TIEHIx1_ASAP7_75t_L 61.128 43.740 9
spare_9_tielo1 TIELOx1_ASAP7_75t_L 60.318 44.820 9
spare_10_nand1 NAND2x1_ASAP7_75t_L 49.626 28.080 10
spare_10_nand2 NAND2x1_ASAP7_75t_L 49.950 28.080 10
spare_10_nor1 NOR2x1_ASAP7_75t_L 50.274 28.620 10
spare_10_nor2 NOR2x1_ASAP7_75t_L 49.950 28.350 10
spare_10_inv1 INVx2_ASAP7_75t_L 50.274 28.080 10
spare_10_inv2 INVx2_ASAP7_75t_L 51.408 28.890 10
spare_10_ao1 AO22x1_ASAP7_75t_L 50.274 28.350 10
spare_10_xor1 XOR2x1_ASAP7_75t_L 51.840 27.000 10
spare_10_buf1 BUFx2_ASAP7_75t_L 52.326 28.080 10
spare_10_flop1 SDFHx1_ASAP7_75t_L 53.028 24.840 10
spare_10_tiehi1 TIEHIx1_ASAP7_75t_L 54.324 28.080 10
spare_10_tielo1 TIELOx1_ASAP7_75t_L 54.918 28.620 10
