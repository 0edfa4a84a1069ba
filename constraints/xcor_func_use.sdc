# Avulsion-XCOR functional use: test pins held low

# Functional use holds test_mode low: clock gates follow their enables and each reset comes
# through its synchronizer.
set_case_analysis 0 [get_ports test_mode]
# Functional use holds scan_en low, so every flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]
