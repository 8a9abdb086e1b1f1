VERSION 5.8 ;
DESIGN rfu_slice ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 34 ;
    - u_queue.u_head_gate.u_icg ICGx1_ASAP7_75t_R + PLACED ( 1080 1350 ) N ;
    - u_queue.head_q\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 1296 1350 ) N ;
    - _011_ INVx1_ASAP7_75t_R + PLACED ( 1512 1350 ) N ;
    - u_miss.miss_addr\[0\]$_DFFE_PP_ DFFHQNx1_ASAP7_75t_R + PLACED ( 1728 1350 ) N ;
    - _013_ INVx1_ASAP7_75t_R + PLACED ( 1944 1350 ) N ;
    - _012_ AO22x1_ASAP7_75t_R + PLACED ( 2160 1350 ) N ;
    - u_miss.miss_addr\[1\]$_DFFE_PP_ DFFHQNx1_ASAP7_75t_R + PLACED ( 2376 1350 ) N ;
    - _014_ NOR2x1_ASAP7_75t_R + PLACED ( 2592 1350 ) N ;
    - _015_ AO21x1_ASAP7_75t_R + PLACED ( 2808 1350 ) N ;
    - _016_ INVx1_ASAP7_75t_R + PLACED ( 3024 1350 ) N ;
    - u_merger.count$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 1350 ) N ;
    - _018_ INVx1_ASAP7_75t_R + PLACED ( 3456 1350 ) N ;
    - _017_ XOR2x1_ASAP7_75t_R + PLACED ( 3672 1350 ) N ;
    - u_result.out_q\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 3888 1350 ) N ;
    - _019_ NAND2x1_ASAP7_75t_R + PLACED ( 4104 1350 ) N ;
    - _020_ INVx1_ASAP7_75t_R + PLACED ( 4320 1350 ) N ;
    - u_result.out_q\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 4536 1350 ) N ;
    - _021_ OR2x2_ASAP7_75t_R + PLACED ( 4752 1350 ) N ;
    - _022_ AND2x2_ASAP7_75t_R + PLACED ( 4968 1350 ) N ;
    - _023_ OA21x2_ASAP7_75t_R + PLACED ( 5184 1350 ) N ;
    - u_bank0.u_data_lo.u_macro fakeram7_256x32 + PLACED ( 5400 1350 ) N ;
    - u_bank0.read_tag\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 5616 1350 ) N ;
    - retire$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 5832 1350 ) N ;
    - _025_ TIELOx1_ASAP7_75t_R + PLACED ( 6048 1350 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + PLACED ( 6264 1350 ) N ;
    - input1 BUFx2_ASAP7_75t_R + PLACED ( 6480 1350 ) N ;
    - output1 BUFx2_ASAP7_75t_R + PLACED ( 6696 1350 ) N ;
    - output2 BUFx2_ASAP7_75t_R + PLACED ( 6912 1350 ) N ;
    - output3 INVx1_ASAP7_75t_R + PLACED ( 7128 1350 ) N ;
    - load_slew1 BUFx3_ASAP7_75t_R + PLACED ( 7344 1350 ) N ;
    - clkbuf_0_gclk BUFx4_ASAP7_75t_R + PLACED ( 7560 1350 ) N ;
    - hold1 HB1xp67_ASAP7_75t_R + PLACED ( 7776 1350 ) N ;
    - hold2 BUFx2_ASAP7_75t_R + PLACED ( 7992 1350 ) N ;
    - port_buffer_1 BUFx2_ASAP7_75t_R + PLACED ( 8208 1350 ) N ;
END COMPONENTS
END DESIGN
