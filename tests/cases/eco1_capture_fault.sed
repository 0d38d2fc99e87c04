# deliberate test bug: the capture gates of SRAM 1 open in test mode again, as in the release
s/eco1_sram_1_load_word0 (\.A_N([^)]*)/eco1_sram_1_load_word0 (.A_N(1'b0)/
s/eco1_sram_1_load_word1 (\.A_N([^)]*)/eco1_sram_1_load_word1 (.A_N(1'b0)/
