// One instance of the block, for reading its timing models as a top would.
module views_wrapper (
  input  core_clk,
  input  hclk,
  output word_valid,
  output ahb_hreadyout
);

  iag u_iag (
    .core_clk     (core_clk),
    .hclk         (hclk),
    .word_valid   (word_valid),
    .ahb_hreadyout(ahb_hreadyout)
  );

endmodule
