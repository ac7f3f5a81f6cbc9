# Live registers named spare, without spare cells
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 2 ;
    - u_stream_in.spare_valid$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 8100 2700 ) N ;
    - u_stream_in.spare_data\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L + PLACED ( 9720 2700 ) N ;
END COMPONENTS
PINS 1 ;
    - valid_out + NET valid_out + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 2 ;
    - valid_out ( u_stream_in.spare_valid$_DFF_P_ QN ) ( PIN valid_out ) + USE SIGNAL ;
    - stream_data ( u_stream_in.spare_data\[0\]$_DFFE_PP_ QN ) ( u_stream_in.spare_valid$_DFF_P_ D ) + USE SIGNAL ;
END NETS
END DESIGN
