tile_wait_for_start_tb.sv
