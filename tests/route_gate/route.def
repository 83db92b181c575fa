# Fixture for the route gate's selftest, written by hand: four cells, two
# ports, the supply nets and one net of each kind that the gate tells apart
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN route_gate_fixture ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 4 ;
    - u_buffer BUFx2_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - u_inverter INVx1_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - u_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 6480 1350 ) FS ;
    - u_spare NAND2x1_ASAP7_75t_R + PLACED ( 12960 1080 ) N ;
END COMPONENTS
PINS 4 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 5000 ) N ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 20000 5000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 1080 ) ( 18920 1080 ) ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 1350 ) ( 18920 1350 ) ;
END SPECIALNETS
NETS 6 ;
    - data_in ( PIN data_in ) ( u_buffer A ) + USE SIGNAL
      + ROUTED M4 ( 0 5000 ) ( 2300 * )
      NEW M3 ( 2300 5000 ) ( * 1200 )
      NEW M3 ( 2300 5000 ) VIA34
      NEW M2 ( 2300 1200 ) VIA23
      NEW M1 ( 2300 1200 ) VIA12 ;
    - buffered ( u_buffer Y ) ( u_inverter A ) ( u_flop D ) + USE SIGNAL
      + ROUTED M2 ( 2500 1200 ) ( 6700 * )
      NEW M2 ( 2500 1200 ) VIA12
      NEW M2 ( 4400 1200 ) VIA12
      NEW M2 ( 6700 1200 ) VIA12 ;
    - inverted ( u_inverter Y ) ( u_flop CLK ) + USE CLOCK
      + ROUTED M2 ( 4500 1300 ) ( 6550 * )
      NEW M2 ( 4500 1300 ) VIA12
      NEW M2 ( 6550 1300 ) VIA12 ;
    - data_out ( PIN data_out ) ( u_flop QN ) + USE SIGNAL
      + ROUTED M4 ( 7000 5000 ) ( 20000 * )
      NEW M3 ( 7000 1400 ) ( * 5000 )
      NEW M3 ( 7000 5000 ) VIA34
      NEW M2 ( 7000 1400 ) VIA23
      NEW M1 ( 7000 1400 ) VIA12 ;
    - spare_output ( u_spare Y ) + USE SIGNAL ;
    - spare_input ( u_spare A ) + USE SIGNAL ;
END NETS
END DESIGN
