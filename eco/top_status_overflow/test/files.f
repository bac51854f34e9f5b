top_status_overflow_tb.sv
