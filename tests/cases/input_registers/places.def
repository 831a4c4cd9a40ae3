VERSION 5.8 ;
DESIGN secchiara_dmc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 9 ;
    - input1 BUFx2_ASAP7_75t_R + PLACED ( 1000 9460 ) N ;
    - input2 BUFx2_ASAP7_75t_R + PLACED ( 3000 9460 ) N ;
    - input3 HB1xp67_ASAP7_75t_R + PLACED ( 4000 9190 ) FS ;
    - valid_inverter INVx1_ASAP7_75t_R + PLACED ( 1500 8920 ) N ;
    - valid_reg SDFHx1_ASAP7_75t_L + PLACED ( 1000 8650 ) N ;
    - data_gate AND2x2_ASAP7_75t_R + PLACED ( 4500 8920 ) N ;
    - data_reg\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 3000 8650 ) N ;
    - data_reg\[1\] SDFHx1_ASAP7_75t_L + PLACED ( 4000 8650 ) N ;
END COMPONENTS
PINS 5 ;
    - be_rd_valid + NET be_rd_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 1200 9880 ) N ;
    - be_rd_ready + NET be_rd_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 2000 9880 ) N ;
    - be_rd_data[0] + NET be_rd_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 3200 9880 ) N ;
    - be_rd_data[1] + NET be_rd_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 4200 9880 ) N ;
END PINS
END DESIGN
