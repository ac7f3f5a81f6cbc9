# Spare cells in two groups
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 9 ;
    - spare_g001_nand2 NAND2x1_ASAP7_75t_L + PLACED ( 1080 2700 ) N ;
    - spare_g001_inv INVx1_ASAP7_75t_L + PLACED ( 1296 2700 ) N ;
    - spare_g001_tielo TIELOx1_ASAP7_75t_L + PLACED ( 1512 2700 ) N ;
    - spare_g002_oa21 OA21x2_ASAP7_75t_L
      + SOURCE NETLIST
      + PLACED ( 5400 5130 ) FS ;
    - spare_g002_tiehi TIEHIx1_ASAP7_75t_L + PLACED ( 5724 5130 ) FS ;
    - spare_g002_tielo TIELOx1_ASAP7_75t_L + FIXED ( 5886 5130 ) FS ;
    - u_stream_in.spare_valid$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 8100 2700 ) N ;
    - u_stream_in.spare_data\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L + PLACED ( 9720 2700 ) N ;
    - u_core.and0 AND2x2_ASAP7_75t_L + PLACED ( 2160 2700 ) N ;
END COMPONENTS
PINS 3 ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL ;
    - valid_out + NET valid_out + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 8 ;
    - data_in ( PIN data_in ) ( spare_g001_nand2 A ) ( spare_g001_nand2 B ) ( u_core.and0 B ) + USE SIGNAL ;
    - eco_rewired ( spare_g001_nand2 Y ) ( u_core.and0 A ) + USE SIGNAL
      + ROUTED M2 ( 1200 2800 ) ( 2200 * )
      NEW M1 ( 1200 2800 ) VIA12 ;
    - data_out ( u_core.and0 Y ) ( PIN data_out ) + USE SIGNAL ;
    - spare_g001_low ( spare_g001_tielo L ) ( spare_g001_inv A ) + USE SIGNAL ;
    - spare_g002_low ( spare_g002_tielo L ) ( spare_g002_oa21 A1 )
      ( spare_g002_oa21 A2 ) ( spare_g002_oa21 B ) + USE SIGNAL ;
    - spare_g002_out ( spare_g002_oa21 Y ) + USE SIGNAL ;
    - valid_out ( u_stream_in.spare_valid$_DFF_P_ QN ) ( PIN valid_out ) + USE SIGNAL ;
    - stream_data ( u_stream_in.spare_data\[0\]$_DFFE_PP_ QN ) ( u_stream_in.spare_valid$_DFF_P_ D ) + USE SIGNAL ;
END NETS
END DESIGN
