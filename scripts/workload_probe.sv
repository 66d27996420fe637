// access counts of every SRAM port in a bench run, printed at the end as
// PROBE <instance> cycles <n> reads <n> writes <n> same <n>, where same counts the writes that store the
// word that the port wrote last to that address

module sram_port_probe (
  input logic        clk,
  input logic        men,
  input logic        wen,
  input logic        ren,
  input logic [7:0]  addr,
  input logic [31:0] din
);

  longint unsigned cycles = 0;
  longint unsigned reads = 0;
  longint unsigned writes = 0;
  longint unsigned same = 0;
  logic [31:0] last [256];
  bit written [256];

  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (men === 1'b1 && ren === 1'b1) reads <= reads + 1;
    if (men === 1'b1 && wen === 1'b1) begin
      writes <= writes + 1;
      if (written[addr] && last[addr] === din) same <= same + 1;
      written[addr] = 1'b1;
      last[addr] = din;
    end
  end

  final $display("PROBE %m cycles %0d reads %0d writes %0d same %0d", cycles, reads, writes, same);

endmodule

bind sram_sp_256x32 sram_port_probe probe_a (.clk(clk), .men(men), .wen(wen), .ren(ren), .addr(addr), .din(din));
bind sram_tp_256x32 sram_port_probe probe_a (.clk(clk), .men(a_men), .wen(a_wen), .ren(a_ren), .addr(a_addr), .din(a_din));
bind sram_tp_256x32 sram_port_probe probe_b (.clk(clk), .men(b_men), .wen(b_wen), .ren(b_ren), .addr(b_addr), .din(b_din));

// cycles in which each clock gate's enable is high, printed at the end as
// GATE <instance> cycles <n> enabled <n>

module clock_gate_probe (
  input logic clk,
  input logic enable
);

  longint unsigned cycles = 0;
  longint unsigned enabled = 0;

  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (enable === 1'b1) enabled <= enabled + 1;
  end

  final $display("GATE %m cycles %0d enabled %0d", cycles, enabled);

endmodule

bind clock_gate clock_gate_probe probe (.clk(clk), .enable(enable));
