// Four SRAMs and one cell of a bank netlist, for check_sram_power
module vue_bank (clk);
  input clk;
  wire clock_buffered;

  BUFx2_ASAP7_75t_L clock_buffer (.A(clk),
    .Y(clock_buffered));
  fakeram_256x64 \u_sram0.u_macro  (.clk(clock_buffered));
  fakeram_256x64 \u_sram1.u_macro  (.clk(clock_buffered));
  fakeram_256x64 \u_sram2.u_macro  (.clk(clock_buffered));
  fakeram_256x64 \u_sram3.u_macro  (.clk(clock_buffered));
endmodule
