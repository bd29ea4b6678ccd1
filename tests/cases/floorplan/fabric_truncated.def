VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lcf_fabric ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 521640 260820 ) ;
ROW ROW_0 asap7sc7p5t 1080 94500 N DO 9000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 120000 N DO 9000 BY 1 STEP 54 0 ;
COMPONENTS 24 ;
    - u_slice_0 lcf_slice + PLACED ( 11328 166464 ) N + HALO 2000 2000 2000 2000 ;
    - u_slice_1 lcf_slice + PLACED ( 138996 166464 ) N + HALO 2000 2000 2000 2000 ;
    - u_slice_2 lcf_slice + PLACED ( 266472 166464 ) N + HALO 2000 2000 2000 2000 ;
    - u_slice_3 lcf_slice + PLACED ( 394176 166464 ) N + HALO 2000 2000 2000 2000 ;
    - u_slice_4 lcf_slice + PLACED ( 11328 4224 ) FS + HALO 2000 2000 2000 2000 ;
    - u_slice_5 lcf_slice + PLACED ( 138996 4224 ) FS + HALO 2000 2000 2000 2000 ;
    - u_slice_6 lcf_slice + PLACED ( 266472 4224 ) FS + HALO 2000 2000 2000 2000 ;
    - u_slice_7 lcf_slice + PLACED ( 394176 4224 ) FS + HALO 2000 2000 2000 2000 ;
    - u_axi_regs.flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 20000 125000 ) N ;
    - scan_out_buffer_0 BUFx4_ASAP7_75t_L + PLACED ( 22000 125000 ) N ;
    - u_axi_regs.flop_1 SDFHx1_ASAP7_75t_L + PLACED ( 70000 125000 ) N ;
    - scan_out_buffer_1 BUFx4_ASAP7_75t_L + PLACED ( 72000 125000 ) N ;
    - u_axi_regs.flop_2 SDFHx1_ASAP7_75t_L + PLACED ( 120000 125000 ) N ;
    - scan_out_buffer_2 BUFx4_ASAP7_75t_L + PLACED ( 122000 125000 ) N ;
    - u_axi_regs.flop_3 SDFHx1_ASAP7_75t_L + PLACED ( 170000 125000 ) N ;
    - scan_out_buffer_3 BUFx4_ASAP7_75t_L + PLACED ( 172000 125000 ) N ;
    - u_axi_regs.flop_4 SDFHx1_ASAP7_75t_L + PLACED ( 220000 125000 ) N ;
    - scan_out_buffer_4 BUFx4_ASAP7_75t_L + PLACED ( 222000 125000 ) N ;
    - u_axi_regs.flop_5 SDFHx1_ASAP7_75t_L + PLACED ( 270000 125000 ) N ;
    - scan_out_buffer_5 BUFx4_ASAP7_75t_L + PLACED ( 272000 125000 ) N ;
    - u_axi_regs.flop_6 SDFHx1_ASAP7_75t_L + PLACED ( 320000 125000 ) N ;
    - scan_out_buffer_6 BUFx4_ASAP7_75t_L + PLACED ( 322000 125000 ) N ;
    - u_axi_regs.flop_7 SDFHx1_ASAP7_75t_L + PLACED ( 370000 125000 ) N ;
    - scan_out_buffer_7 BUFx4_ASAP7_75t_L + PLACED ( 372000 125000 ) N ;
END COMPONENTS
PINS 311 ;
    - eng_req_valid[0] + NET eng_req_valid[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 21372 260778 ) N ;
    - eng_req_valid[1] + NET eng_req_valid[1] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 50372 260778 ) N ;
    - eng_req_valid[2] + NET eng_req_valid[2] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 79372 260778 ) N ;
    - eng_req_valid[3] + NET eng_req_valid[3] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 108372 260778 ) N ;
    - eng_req_valid[4] + NET eng_req_valid[4] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 149040 260778 ) N ;
    - eng_req_valid[5] + NET eng_req_valid[5] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 178040 260778 ) N ;
    - eng_req_valid[6] + NET eng_req_valid[6] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 207040 260778 ) N ;
    - eng_req_valid[7] + NET eng_req_valid[7] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 236040 260778 ) N ;
    - eng_req_valid[8] + NET eng_req_valid[8] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 276516 260778 ) N ;
    - eng_req_valid[9] + NET eng_req_valid[9] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 305516 260778 ) N ;
    - eng_req_valid[10] + NET eng_req_valid[10] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 334516 260778 ) N ;
    - eng_req_valid[11] + NET eng_req_valid[11] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 363516 260778 ) N ;
    - eng_req_valid[12] + NET eng_req_valid[12] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 404220 260778 ) N ;
    - eng_req_valid[13] + NET eng_req_valid[13] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 433220 260778 ) N ;
    - eng_req_valid[14] + NET eng_req_valid[14] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 462220 260778 ) N ;
    - eng_req_valid[15] + NET eng_req_valid[15] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 491220 260778 ) N ;
    - eng_req_valid[16] + NET eng_req_valid[16] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 21372 42 ) N ;
    - eng_req_valid[17] + NET eng_req_valid[17] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 50372 42 ) N ;
    - eng_req_valid[18] + NET eng_req_valid[18] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 79372 42 ) N ;
    - eng_req_valid[19] + NET eng_req_valid[19] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 108372 42 ) N ;
    - eng_req_valid[20] + NET eng_req_valid[20] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 149040 42 ) N ;
    - eng_req_valid[21] + NET eng_req_valid[21] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 178040 42 ) N ;
    - eng_req_valid[22] + NET eng_req_valid[22] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 207040 42 ) N ;
    - eng_req_valid[23] + NET eng_req_valid[23] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 236040 42 ) N ;
    - eng_req_valid[24] + NET eng_req_valid[24] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 276516 42 ) N ;
    - eng_req_valid[25] + NET eng_req_valid[25] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 305516 42 ) N ;
    - eng_req_valid[26] + NET eng_req_valid[26] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 334516 42 ) N ;
    - eng_req_valid[27] + NET eng_req_valid[27] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 363516 42 ) N ;
    - eng_req_valid[28] + NET eng_req_valid[28] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 404220 42 ) N ;
    - eng_req_valid[29] + NET eng_req_valid[29] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 433220 42 ) N ;
    - eng_req_valid[30] + NET eng_req_valid[30] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 462220 42 ) N ;
    - eng_req_valid[31] + NET eng_req_valid[31] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 491220 42 ) N ;
    - cop_req_valid[0] + NET cop_req_valid[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 521598 130000 ) N ;
    - axi_awvalid + NET axi_awvalid + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 100000 ) N ;
    - core_rst_n + NET core_rst_n + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 101000 ) N ;
    - cfg_phase + NET cfg_phase + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 102000 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M6 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 3100 ) N ;
    - VDD + NET VDD + DIRECTION INPUT + USE POWER + PORT + LAYER M9 ( -12 -42 ) ( 12 42 ) + PLACED ( 10000 260778 ) N ;
    - VSS + NET VSS + DIRECTION INPUT + USE GROUND + PORT + LAYER M9 ( -12 -42 ) ( 12 42 ) + PLACED ( 30000 260778 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 110000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M6 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 110000 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 110200 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M6 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 110200 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 110400 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M6 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 110400 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 110600 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M6 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 110600 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 110800 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M6 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 110800 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 111000 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M6 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 111000 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 111200 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M6 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 111200 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 111400 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M6 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 111400 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 111600 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M6 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 111600 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 111800 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M6 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 111800 ) N ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 112000 ) N ;
    - scan_out[10] + NET scan_out[10] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M6 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 112000 ) N ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 112200 ) N ;
    - scan_out[11] + NET scan_out[11] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M6 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 112200 ) N ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 112400 ) N ;
    - scan_out[12] + NET scan_out[12] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M6 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 112400 ) N ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 112600 ) N ;
    - scan_out[13] + NET scan_out[13] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M6 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 112600 ) N ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 112800 ) N ;
    - scan_out[14] + NET scan_out[14] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M6 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 112800 ) N ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 113000 ) N ;
    - scan_out[15] + NET scan_out[15] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M6 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 113000 ) N ;
    - scan_in[16] + NET scan_in[16] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 113200 ) N ;
    - scan_out[16] + NET scan_out[16] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M6 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 113200 ) N ;
    - scan_in[17] + NET scan_in[17] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 113400 ) N ;
    - scan_out[17] + NET scan_out[17] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M6 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 113400 ) N ;
    - scan_in[18] + NET scan_in[18] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 113600 ) N ;
    - scan_out[18] + NET scan_out[18] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M6 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 113600 ) N ;
    - scan_in[19] + NET scan_in[19] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 113800 ) N ;
    - scan_out[19] + NET scan_out[19] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M6 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 113800 ) N ;
    - scan_in[20] + NET scan_in[20] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 114000 ) N ;
    - scan_out[20] + NET scan_out[20] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M6 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 114000 ) N ;
    - scan_in[21] + NET scan_in[21] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 114200 ) N ;
    - scan_out[21] + NET scan_out[21] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M6 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 114200 ) N ;
    - scan_in[22] + NET scan_in[22] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 114400 ) N ;
    - scan_out[22] + NET scan_out[22] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M6 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 114400 ) N ;
    - scan_in[23] + NET scan_in[23] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 114600 ) N ;
    - scan_out[23] + NET scan_out[23] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M6 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 114600 ) N ;
    - scan_in[24] + NET scan_in[24] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 114800 ) N ;
    - scan_out[24] + NET scan_out[24] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M6 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 114800 ) N ;
    - scan_in[25] + NET scan_in[25] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 115000 ) N ;
    - scan_out[25] + NET scan_out[25] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M6 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 115000 ) N ;
    - scan_in[26] + NET scan_in[26] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 115200 ) N ;
    - scan_out[26] + NET scan_out[26] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M6 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 115200 ) N ;
    - scan_in[27] + NET scan_in[27] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 115400 ) N ;
    - scan_out[27] + NET scan_out[27] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M6 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 115400 ) N ;
    - scan_in[28] + NET scan_in[28] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 115600 ) N ;
    - scan_out[28] + NET scan_out[28] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M6 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 115600 ) N ;
    - scan_in[29] + NET scan_in[29] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 115800 ) N ;
    - scan_out[29] + NET scan_out[29] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M6 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 115800 ) N ;
    - scan_in[30] + NET scan_in[30] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 116000 ) N ;
    - scan_out[30] + NET scan_out[30] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M6 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 116000 ) N ;
    - scan_in[31] + NET scan_in[31] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 116200 ) N ;
    - scan_out[31] + NET scan_out[31] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M6 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 116200 ) N ;
    - scan_in[32] + NET scan_in[32] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 116400 ) N ;
    - scan_out[32] + NET scan_out[32] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M6 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 116400 ) N ;
    - scan_in[33] + NET scan_in[33] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 116600 ) N ;
    - scan_out[33] + NET scan_out[33] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M6 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 116600 ) N ;
    - scan_in[34] + NET scan_in[34] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 116800 ) N ;
    - scan_out[34] + NET scan_out[34] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M6 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 116800 ) N ;
    - scan_in[35] + NET scan_in[35] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 117000 ) N ;
    - scan_out[35] + NET scan_out[35] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M6 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 117000 ) N ;
    - scan_in[36] + NET scan_in[36] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 117200 ) N ;
    - scan_out[36] + NET scan_out[36] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M6 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 117200 ) N ;
    - scan_in[37] + NET scan_in[37] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 117400 ) N ;
    - scan_out[37] + NET scan_out[37] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M6 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 117400 ) N ;
    - scan_in[38] + NET scan_in[38] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 117600 ) N ;
    - scan_out[38] + NET scan_out[38] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M6 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 117600 ) N ;
    - scan_in[39] + NET scan_in[39] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 117800 ) N ;
    - scan_out[39] + NET scan_out[39] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M6 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 117800 ) N ;
    - scan_in[40] + NET scan_in[40] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 118000 ) N ;
    - scan_out[40] + NET scan_out[40] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M6 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 118000 ) N ;
    - scan_in[41] + NET scan_in[41] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 118200 ) N ;
    - scan_out[41] + NET scan_out[41] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M6 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 118200 ) N ;
    - scan_in[42] + NET scan_in[42] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 118400 ) N ;
    - scan_out[42] + NET scan_out[42] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M6 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 118400 ) N ;
    - scan_in[43] + NET scan_in[43] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 118600 ) N ;
    - scan_out[43] + NET scan_out[43] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M6 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 118600 ) N ;
    - scan_in[44] + NET scan_in[44] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 118800 ) N ;
    - scan_out[44] + NET scan_out[44] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M6 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 118800 ) N ;
    - scan_in[45] + NET scan_in[45] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 119000 ) N ;
    - scan_out[45] + NET scan_out[45] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M6 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 119000 ) N ;
    - scan_in[46] + NET scan_in[46] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 119200 ) N ;
    - scan_out[46] + NET scan_out[46] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M6 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 119200 ) N ;
    - scan_in[47] + NET scan_in[47] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 119400 ) N ;
    - scan_out[47] + NET scan_out[47] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M6 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 119400 ) N ;
    - scan_in[48] + NET scan_in[48] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 119600 ) N ;
    - scan_out[48] + NET scan_out[48] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M6 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 119600 ) N ;
    - scan_in[49] + NET scan_in[49] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 119800 ) N ;
    - scan_out[49] + NET scan_out[49] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M6 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 119800 ) N ;
    - scan_in[50] + NET scan_in[50] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 120000 ) N ;
    - scan_out[50] + NET scan_out[50] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M6 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 120000 ) N ;
    - scan_in[51] + NET scan_in[51] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 120200 ) N ;
    - scan_out[51] + NET scan_out[51] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M6 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 120200 ) N ;
    - scan_in[52] + NET scan_in[52] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 120400 ) N ;
    - scan_out[52] + NET scan_out[52] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M6 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 120400 ) N ;
    - scan_in[53] + NET scan_in[53] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 120600 ) N ;
    - scan_out[53] + NET scan_out[53] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M6 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 120600 ) N ;
    - scan_in[54] + NET scan_in[54] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 120800 ) N ;
    - scan_out[54] + NET scan_out[54] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M6 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 120800 ) N ;
    - scan_in[55] + NET scan_in[55] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 121000 ) N ;
    - scan_out[55] + NET scan_out[55] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M6 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 121000 ) N ;
    - scan_in[56] + NET scan_in[56] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 121200 ) N ;
    - scan_out[56] + NET scan_out[56] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M6 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 121200 ) N ;
    - scan_in[57] + NET scan_in[57] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 121400 ) N ;
    - scan_out[57] + NET scan_out[57] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M6 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 121400 ) N ;
    - scan_in[58] + NET scan_in[58] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 121600 ) N ;
    - scan_out[58] + NET scan_out[58] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M6 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 121600 ) N ;
    - scan_in[59] + NET scan_in[59] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 121800 ) N ;
    - scan_out[59] + NET scan_out[59] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M6 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 121800 ) N ;
    - scan_in[60] + NET scan_in[60] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 122000 ) N ;
    - scan_out[60] + NET scan_out[60] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M6 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 122000 ) N ;
    - scan_in[61] + NET scan_in[61] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 122200 ) N ;
    - scan_out[61] + NET scan_out[61] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M6 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 122200 ) N ;
    - scan_in[62] + NET scan_in[62] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 122400 ) N ;
    - scan_out[62] + NET scan_out[62] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M6 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 122400 ) N ;
    - scan_in[63] + NET scan_in[63] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 122600 ) N ;
    - scan_out[63] + NET s