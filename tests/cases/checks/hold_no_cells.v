module dmc_top (clk, d, q);
 input clk;
 input d;
 output q;

 assign q = d;
endmodule
