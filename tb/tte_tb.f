tb/tte_tb.sv
