module table_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_sync_n,
  input  logic        scan_en,
  input  logic        cor_enable,
  input  logic        learn_enable,
  input  logic        position_valid,
  input  logic [7:0]  sector,
  input  logic [15:0] fraction,
  input  logic [15:0] residual,
  input  logic        cor_request,
  input  logic        learn_request,
  input  logic        access_write,
  input  logic [7:0]  access_sector,
  input  logic [31:0] access_wdata,
  output logic        cor_grant,
  output logic        learn_grant,
  output logic        access_done,
  output logic [31:0] access_rdata,
  output logic        cor_valid,
  output logic [15:0] cor_angle
);

  // correction entries
  logic [1:0]  entry_valid;
  logic [7:0]  entry_tag [2];
  logic [31:0] entry_word [2];
  logic        most_recent;
  logic        fill_pending;
  logic        fill_index;
  logic [31:0] cor_capture;

  logic [1:0]  hit;
  logic [31:0] hit_word;
  logic        lookup;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      hit[e] = entry_valid[e] && entry_tag[e] == sector;
    end
  end

  // An entry filled at the last edge still has its word in the capture register.
  always_comb begin
    if (fill_pending && fill_index == hit[1]) begin
      hit_word = cor_capture;
    end else begin
      hit_word = entry_word[hit[1]];
    end
  end

  assign lookup = position_valid && hit == 2'b00;

  // correction port arbitration
  logic cor_write;

  assign cor_grant = cor_request && !lookup;
  assign cor_write = cor_grant && access_write;

  logic       cor_men;
  logic       cor_wen;
  logic       cor_ren;
  logic [7:0] cor_addr;
  logic [31:0] cor_din;
  logic [31:0] cor_dout;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      cor_men <= 1'b0;
      cor_wen <= 1'b0;
      cor_ren <= 1'b0;
    end else begin
      cor_men <= lookup || cor_grant;
      cor_wen <= cor_write;
      cor_ren <= lookup || (cor_grant && !access_write);
    end
  end

  always_ff @(posedge clk) begin
    if (lookup || cor_grant) begin
      cor_addr <= lookup ? sector : access_sector;
    end
    if (cor_write) begin
      cor_din <= access_wdata;
    end
  end

  sram_sp_256x32 u_cor_ram (
    .clk  (clk),
    .men  (cor_men),
    .wen  (cor_wen),
    .ren  (cor_ren),
    .addr (cor_addr),
    .din  (cor_din),
    .dout (cor_dout)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cor_capture <= '0;
    end else begin
      cor_capture <= cor_dout;
    end
  end

  // lookups in flight
  logic       lookup_valid_1;
  logic [7:0] lookup_sector_1;
  logic       lookup_valid_2;
  logic [7:0] lookup_sector_2;
  logic       lookup_stale_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_valid_1 <= 1'b0;
      lookup_sector_1 <= '0;
      lookup_valid_2 <= 1'b0;
      lookup_sector_2 <= '0;
      lookup_stale_2 <= 1'b0;
    end else begin
      lookup_valid_1 <= lookup;
      lookup_sector_1 <= sector;
      lookup_valid_2 <= lookup_valid_1;
      lookup_sector_2 <= lookup_sector_1;
      lookup_stale_2 <= cor_write && access_sector == lookup_sector_1;
    end
  end

  // entry fill
  logic fill;
  logic fill_written;
  logic victim;

  assign fill = lookup_valid_2 && !lookup_stale_2;
  assign fill_written = cor_write && access_sector == lookup_sector_2;

  always_comb begin
    if (entry_valid[0] && entry_tag[0] == lookup_sector_2) begin
      victim = 1'b0;
    end else if (entry_valid[1] && entry_tag[1] == lookup_sector_2) begin
      victim = 1'b1;
    end else if (!entry_valid[0]) begin
      victim = 1'b0;
    end else if (!entry_valid[1]) begin
      victim = 1'b1;
    end else begin
      victim = !most_recent;
    end
  end

  // A lookup overtaken by a register write to its sector still takes its entry, but leaves it invalid.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_tag[0] <= '0;
      entry_tag[1] <= '0;
      entry_word[0] <= '0;
      entry_word[1] <= '0;
      most_recent <= 1'b0;
      fill_pending <= 1'b0;
      fill_index <= 1'b0;
    end else begin
      for (int e = 0; e < 2; e++) begin
        if (lookup_valid_2 && victim == e[0]) begin
          entry_valid[e] <= fill && !fill_written;
          if (fill) begin
            entry_tag[e] <= lookup_sector_2;
          end
        end else if (cor_write && entry_tag[e] == access_sector) begin
          entry_valid[e] <= 1'b0;
        end
      end
      if (fill_pending) begin
        entry_word[fill_index] <= cor_capture;
      end
      fill_pending <= fill && !fill_written;
      fill_index <= victim;
      // a fill and a hit at one edge leave the filled entry most recently used
      if (fill) begin
        most_recent <= victim;
      end else if (position_valid && hit != 2'b00) begin
        most_recent <= hit[1];
      end
    end
  end

  // position pipeline, edges 29 to 31
  logic        valid_29;
  logic        hit_29;
  logic [15:0] fraction_29;
  logic [31:0] word_29;
  logic        valid_30;
  logic        hit_30;
  logic [15:0] fraction_30;
  logic [31:0] word_30;
  logic        valid_31;
  logic        hit_31;
  logic [15:0] fraction_31;
  logic [31:0] word_31;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_29 <= 1'b0;
      hit_29 <= 1'b0;
      fraction_29 <= '0;
      word_29 <= '0;
      valid_30 <= 1'b0;
      hit_30 <= 1'b0;
      fraction_30 <= '0;
      word_30 <= '0;
      valid_31 <= 1'b0;
      hit_31 <= 1'b0;
      fraction_31 <= '0;
      word_31 <= '0;
    end else begin
      valid_29 <= position_valid;
      hit_29 <= hit != 2'b00;
      fraction_29 <= fraction;
      word_29 <= hit_word;
      valid_30 <= valid_29;
      hit_30 <= hit_29;
      fraction_30 <= fraction_29;
      word_30 <= word_29;
      valid_31 <= valid_30;
      hit_31 <= hit_30;
      fraction_31 <= fraction_30;
      word_31 <= word_30;
    end
  end

  // interpolation, edge 32: the product is kept as two exact partial products
  logic [31:0]        word;
  logic signed [15:0] slope;
  logic               valid_32;
  logic signed [15:0] offset_32;
  logic signed [24:0] product_high_32;
  logic signed [24:0] product_low_32;

  assign word = hit_31 ? word_31 : cor_capture;
  assign slope = word[31:16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_32 <= 1'b0;
      offset_32 <= '0;
      product_high_32 <= '0;
      product_low_32 <= '0;
    end else begin
      valid_32 <= valid_31;
      offset_32 <= word[15:0];
      product_high_32 <= slope * $signed({1'b0, fraction_31[15:8]});
      product_low_32 <= slope * $signed({1'b0, fraction_31[7:0]});
    end
  end

  // interpolation, edge 33
  // the low half of the sum only carries into the result
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [33:0] correction_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [17:0] correction_wide;
  logic signed [15:0] correction;

  assign correction_sum = (34'($signed({offset_32, 16'b0})) + (34'(product_high_32) <<< 8))
                        + (34'(product_low_32) + 34'sd32768);
  assign correction_wide = correction_sum[33:16];

  always_comb begin
    if (correction_wide > 18'sd32767) begin
      correction = 16'sh7fff;
    end else if (correction_wide < -18'sd32768) begin
      correction = -16'sh8000;
    end else begin
      correction = correction_wide[15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cor_valid <= 1'b0;
      cor_angle <= '0;
    end else begin
      cor_valid <= valid_32;
      cor_angle <= cor_enable ? correction : 16'd0;
    end
  end

  // correction read return
  logic [2:0] cor_access;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cor_access <= '0;
    end else begin
      cor_access <= {cor_access[1:0], cor_grant};
    end
  end

  // learning slots: an update, then a register access of the same lane
  logic       update;
  logic       same_sector;
  logic [1:0] forward_update;
  logic [1:0] forward_access;
  logic       read_update;
  logic       read_access;
  logic       writer;

  logic       slot_update [1:3];
  logic       slot_access [1:3];
  logic       slot_access_write [1:3];
  logic       slot_same [1:3];
  logic       slot_writer [1:3];
  logic [7:0] slot_sector [1:3];
  logic [1:0] slot_forward_update [1:3];
  logic [1:0] slot_forward_access [1:3];
  logic [15:0] slot_residual [1:3];

  // nearest slot in flight that writes the sector, 0 for none
  function automatic logic [1:0] forward_select(input logic [7:0] target,
                                                input logic writer_1, input logic [7:0] sector_1,
                                                input logic writer_2, input logic [7:0] sector_2,
                                                input logic writer_3, input logic [7:0] sector_3);
    if (writer_1 && sector_1 == target) begin
      return 2'd1;
    end else if (writer_2 && sector_2 == target) begin
      return 2'd2;
    end else if (writer_3 && sector_3 == target) begin
      return 2'd3;
    end
    return 2'd0;
  endfunction

  assign update = position_valid && learn_enable;
  assign same_sector = update && access_sector == sector;
  assign forward_update = forward_select(sector, slot_writer[1], slot_sector[1], slot_writer[2], slot_sector[2],
                                         slot_writer[3], slot_sector[3]);
  assign forward_access = forward_select(access_sector, slot_writer[1], slot_sector[1], slot_writer[2],
                                         slot_sector[2], slot_writer[3], slot_sector[3]);
  assign read_update = update && forward_update == 2'd0;
  assign read_access = !same_sector && forward_access == 2'd0;

  // A write to another sector than the update's goes to port A when the update needs no read and no slot in
  // flight writes that sector, because port B takes one word a cycle. A read waits only when both it and the
  // update need port A.
  logic direct_write;

  assign direct_write = update && !same_sector;

  always_comb begin
    if (access_write) begin
      learn_grant = learn_request && (!direct_write || (!read_update && forward_access == 2'd0));
    end else begin
      learn_grant = learn_request && !(read_update && read_access);
    end
  end

  assign writer = update || (learn_grant && access_write && !direct_write);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 1; s <= 3; s++) begin
        slot_update[s] <= 1'b0;
        slot_access[s] <= 1'b0;
        slot_access_write[s] <= 1'b0;
        slot_same[s] <= 1'b0;
        slot_writer[s] <= 1'b0;
        slot_sector[s] <= '0;
        slot_forward_update[s] <= '0;
        slot_forward_access[s] <= '0;
      end
    end else begin
      slot_update[1] <= update;
      slot_access[1] <= learn_grant;
      slot_access_write[1] <= access_write && !direct_write;
      slot_same[1] <= same_sector;
      slot_writer[1] <= writer;
      slot_sector[1] <= update ? sector : access_sector;
      slot_forward_update[1] <= forward_update;
      slot_forward_access[1] <= forward_access;
      for (int s = 2; s <= 3; s++) begin
        slot_update[s] <= slot_update[s-1];
        slot_access[s] <= slot_access[s-1];
        slot_access_write[s] <= slot_access_write[s-1];
        slot_same[s] <= slot_same[s-1];
        slot_writer[s] <= slot_writer[s-1];
        slot_sector[s] <= slot_sector[s-1];
        slot_forward_update[s] <= slot_forward_update[s-1];
        slot_forward_access[s] <= slot_forward_access[s-1];
      end
    end
  end

  // accumulate datapath
  logic learn_clk;

  clock_gate u_learn_gate (
    .clk         (clk),
    .enable      (learn_enable || slot_update[1] || slot_update[2] || slot_update[3]),
    .test_enable (scan_en),
    .gated_clk   (learn_clk)
  );

  always_ff @(posedge learn_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 1; s <= 3; s++) begin
        slot_residual[s] <= '0;
      end
    end else begin
      slot_residual[1] <= residual;
      slot_residual[2] <= slot_residual[1];
      slot_residual[3] <= slot_residual[2];
    end
  end

  // learning SRAM ports
  logic        port_a_men;
  logic        port_a_ren;
  logic        port_a_wen;
  logic [7:0]  port_a_addr;
  logic [31:0] port_a_din;
  logic [31:0] learn_dout;
  logic [31:0] learn_capture;
  logic        write_men;
  logic [7:0]  write_addr;
  logic [31:0] write_data;
  logic [31:0] written_2;
  logic [31:0] written_3;

  logic read_issue;
  logic write_issue;

  assign read_issue = read_update || (learn_grant && !access_write && read_access);
  assign write_issue = learn_grant && access_write && direct_write;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      port_a_men <= 1'b0;
      port_a_ren <= 1'b0;
      port_a_wen <= 1'b0;
      write_men <= 1'b0;
    end else begin
      port_a_men <= read_issue || write_issue;
      port_a_ren <= read_issue;
      port_a_wen <= write_issue;
      write_men <= slot_writer[3];
    end
  end

  always_ff @(posedge clk) begin
    if (read_update) begin
      port_a_addr <= sector;
    end else if (learn_grant) begin
      port_a_addr <= access_sector;
    end
    if (write_issue) begin
      port_a_din <= access_wdata;
    end
  end

  // port A reads and takes direct writes, port B writes
  /* verilator lint_off PINCONNECTEMPTY */
  sram_tp_256x32 u_learn_ram (
    .clk    (clk),
    .rst_n  (rst_n),
    .a_men  (port_a_men),
    .a_wen  (port_a_wen),
    .a_ren  (port_a_ren),
    .a_addr (port_a_addr),
    .a_din  (port_a_din),
    .a_dout (learn_dout),
    .b_men  (write_men),
    .b_wen  (write_men),
    .b_ren  (1'b0),
    .b_addr (write_addr),
    .b_din  (write_data),
    .b_dout ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      learn_capture <= '0;
    end else begin
      learn_capture <= learn_dout;
    end
  end

  // modify: base word from the nearest writer in flight or from the SRAM
  function automatic logic [31:0] base_select(input logic [1:0] select, input logic [31:0] captured,
                                              input logic [31:0] newest, input logic [31:0] second,
                                              input logic [31:0] third);
    case (select)
      2'd1:    return newest;
      2'd2:    return second;
      2'd3:    return third;
      default: return captured;
    endcase
  endfunction

  logic [31:0] update_base;
  logic [31:0] access_base;
  logic [31:0] updated;
  logic [31:0] slot_value;

  assign update_base = base_select(slot_forward_update[3], learn_capture, write_data, written_2, written_3);
  assign access_base = base_select(slot_forward_access[3], learn_capture, write_data, written_2, written_3);

  // the count stops at 255 and the word is then left unchanged
  always_comb begin
    if (update_base[31:24] == 8'hff) begin
      updated = update_base;
    end else begin
      updated = {update_base[31:24] + 8'd1, update_base[23:0] + {{8{slot_residual[3][15]}}, slot_residual[3]}};
    end
  end

  assign slot_value = (slot_access[3] && slot_access_write[3]) ? access_wdata : updated;

  always_ff @(posedge clk) begin
    if (slot_writer[3]) begin
      write_addr <= slot_sector[3];
      write_data <= slot_value;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written_2 <= '0;
      written_3 <= '0;
    end else begin
      written_2 <= write_data;
      written_3 <= written_2;
    end
  end

  // learning read return
  logic        learn_done;
  logic [31:0] learn_rdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      learn_done <= 1'b0;
      learn_rdata <= '0;
    end else begin
      learn_done <= slot_access[3];
      if (slot_access[3]) begin
        learn_rdata <= slot_same[3] ? updated : access_base;
      end
    end
  end

  assign access_done = cor_access[2] || learn_done;
  assign access_rdata = cor_access[2] ? cor_capture : learn_rdata;

endmodule
