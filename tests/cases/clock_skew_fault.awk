# Deliberate test fault: SRAM 0's clk1 moves onto the gated clock of its own word-1 capture registers, so clk1 can no longer lead them
FNR == NR {
    if (index($0, "u_sram_0.capture_word1[0]$")) {
        capture = 1
    }
    if (capture && match($0, /\.CLK\([^)]*\)/)) {
        clock = substr($0, RSTART + 5, RLENGTH - 6)
        capture = 0
    }
    next
}

index($0, "u_sram_0.u_macro ") {
    sram = 1
}

sram && match($0, /\.clk1\([^)]*\)/) {
    $0 = substr($0, 1, RSTART - 1) ".clk1(" clock ")" substr($0, RSTART + RLENGTH)
    sram = 0
}

{
    print
}
