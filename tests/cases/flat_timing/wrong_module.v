// A partition netlist whose module was written under the abstract's name, so dqs_top can't link.
module dqs_part_placed (clk);
 input clk;
endmodule
