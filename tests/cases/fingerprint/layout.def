VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fingerprint_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 300 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - TAP_TAPCELL_ROW_0_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - FILLER_0_3 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 1242 1080 ) N ;
    - u_regs.state\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 2160 ) FS ;
    - u_regs.state\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 3240 ) N ;
    - u_logic._012_ NAND2xp5_ASAP7_75t_SL + PLACED ( 6048 2160 ) FS ;
    - u_logic._013_ INVx1_ASAP7_75t_L + PLACED ( 7020 3240 ) N ;
    - clkbuf_0_clk BUFx4_ASAP7_75t_L + SOURCE TIMING + PLACED ( 10044 10260 ) FS ;
    - spare_0_0_tie TIELOx1_ASAP7_75t_L + FIXED ( 15012 15120 ) N ;
END COMPONENTS
PINS 4 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -20 ) ( 800 20 )
        + FIXED ( 10000 19980 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 10000 19988 ) N ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 5000 ) N ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 19988 5000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 1080 ) ( 20000 1080 )
      NEW M9 1600 + SHAPE STRIPE ( 10000 0 ) ( 10000 20000 ) ;
END SPECIALNETS
NETS 6 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK
      + ROUTED M5 ( 10000 19988 ) ( * 10350 )
      NEW M4 ( 10000 10350 ) ( 10098 * ) VIA45 ;
    - clknet_0_clk ( clkbuf_0_clk Y ) ( u_regs.state\[0\]$_DFF_P_ CLK )
      ( u_regs.state\[1\]$_DFF_P_ CLK ) + USE CLOCK
      + ROUTED M2 ( 2214 2259 ) ( 10260 * )
      NEW M2 ( 2214 3339 ) ( 10260 * ) ;
    - data_in ( PIN data_in ) ( u_logic._012_ A ) + USE SIGNAL
      + ROUTED M4 ( 12 5000 ) ( 6102 * ) VIA34 ;
    - data_out ( PIN data_out ) ( u_regs.state\[1\]$_DFF_P_ QN ) + USE SIGNAL
      + ROUTED M4 ( 2700 3339 ) ( 19988 * ) VIA34 ;
    - n_012 ( u_logic._012_ Y ) ( u_logic._013_ A ) ( u_regs.state\[0\]$_DFF_P_ D ) + USE SIGNAL
      + ROUTED M2 ( 6156 2259 ) ( 7074 * )
      NEW M3 ( 7074 2259 ) ( * 3339 ) ;
    - n_013 ( u_logic._013_ Y ) ( u_logic._012_ B ) ( u_regs.state\[1\]$_DFF_P_ D ) + USE SIGNAL
      + ROUTED M2 ( 6210 2259 ) ( 7128 * ) ;
END NETS
END DESIGN
