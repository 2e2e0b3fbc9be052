VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN drawn_cuts_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
COMPONENTS 2 ;
    - u_regs.coef_word\[32\] sky130_fd_sc_hd__sdfstp_2 + PLACED ( 100000 100000 ) N ;
    - u_regs.coef_word\[37\] sky130_fd_sc_hd__sdfstp_2 + PLACED ( 100000 102720 ) FS ;
END COMPONENTS
NETS 2 ;
    - reset_net ( u_regs.coef_word\[32\] SET_B ) ( u_regs.coef_word\[37\] SET_B ) + USE SIGNAL
      + ROUTED li1 ( 106265 101530 ) L1M1_PR
      NEW met1 ( 106265 101530 ) ( 106265 103910 ) ( 107100 * )
      NEW met1 ( 107100 103910 ) L1M1_PR_MR
      NEW met2 ( 106265 101530 ) M1M2_PR ;
    - far_net ( u_regs.coef_word\[32\] D ) + USE SIGNAL
      + ROUTED li1 ( 101000 101000 ) L1M1_PR ;
END NETS
END DESIGN
