# Faults that the saturation proofs must refuse: unit, text of the patched RTL, text that replaces it
wis_pattern_regs	count <= '1;	count <= total[31:0];
wis_pattern_regs	count <= {10'd0, increment};	count <= 32'd0;
rx_pattern_checker	sum <= '1;	sum <= {high_incremented, low_total[6:0]};
rx_pattern_checker	sum <= {high_incremented, low_total[6:0]};	sum <= {sum[21:7], low_total[6:0]};
