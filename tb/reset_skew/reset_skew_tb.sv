`timescale 1ns/1ps

`define LANE0 device.u_table.u_lane0

// a lane 0 register of the device keeps its value through the first reset edge
`define HOLD(store, target) \
  begin store = target; force target = store; end

`define HOLD_SLOTS(store, name) \
  begin `HOLD(store[1], `LANE0.name[1]) `HOLD(store[2], `LANE0.name[2]) `HOLD(store[3], `LANE0.name[3]) end

`define FREE_SLOTS(name) \
  begin release `LANE0.name[1]; release `LANE0.name[2]; release `LANE0.name[3]; end

// enables {men, wen, ren}, address and data at the SRAM pins of lane k: port 0 correction, 1 and 2 learning A and B
`define SRAM_PINS(top, k, enables, address, data) \
  assign enables[k] = {top.u_table.u_lane``k.u_learn_ram.b_men, top.u_table.u_lane``k.u_learn_ram.b_wen, \
                       top.u_table.u_lane``k.u_learn_ram.b_ren, top.u_table.u_lane``k.u_learn_ram.a_men, \
                       top.u_table.u_lane``k.u_learn_ram.a_wen, top.u_table.u_lane``k.u_learn_ram.a_ren, \
                       top.u_table.u_lane``k.u_cor_ram.men, top.u_table.u_lane``k.u_cor_ram.wen, \
                       top.u_table.u_lane``k.u_cor_ram.ren}; \
  assign address[k] = {top.u_table.u_lane``k.u_learn_ram.b_addr, top.u_table.u_lane``k.u_learn_ram.a_addr, \
                       top.u_table.u_lane``k.u_cor_ram.addr}; \
  assign data[k] = {top.u_table.u_lane``k.u_learn_ram.b_din, top.u_table.u_lane``k.u_learn_ram.a_din, \
                    top.u_table.u_lane``k.u_cor_ram.din};

module reset_skew_tb;

  localparam real CORE_PERIOD_NS = 6.45;
  localparam real CORE_SKEW_NS = CORE_PERIOD_NS / 8.0;
  localparam real REG_PERIOD_NS = 40.0;
  localparam real REG_PHASE_NS = 7.3;
  localparam real REG_SKEW_NS = REG_PERIOD_NS / 8.0;
  localparam int MAX_TRIALS = 4096;
  localparam int FIELDS = 17;
  localparam int POWER_UP_CYCLES = 3;
  localparam int RESET_CYCLES = 16;
  localparam int REARM_CYCLES = 4;
  localparam int LEARN_SETTLE = 48;
  localparam int WINDOW = 4;
  localparam int ACK_WAIT = 200;
  localparam int START_WAIT = 400;
  localparam int REPORT_LIMIT = 20;
  localparam int TRIAL_LIMIT = 4000;

  localparam int UPDATE = 0;
  localparam int SLOT_WRITE = 1;
  localparam int PORT_A_WRITE = 2;
  localparam int CORRECTION_WRITE = 3;
  localparam int ACTIVITIES = 4;
  localparam int PARTITIONS = 12;

  localparam logic [11:0] ADDR_CTRL = 12'h001;
  localparam logic [31:0] LEARN_ONLY = 32'h2;

  // stimulus shared by both instances, which differ only in their core resets
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic device_rst_core_n = 1'b1;
  logic reference_rst_core_n = 1'b1;
  logic rst_reg_n = 1'b0;
  logic adc_valid = 1'b0;
  logic [7:0][13:0] adc = '0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;

  wire device_ack;
  wire reference_ack;
  wire [31:0] device_rdata;
  wire [31:0] reference_rdata;

  primula_enc device (
    .clk_core(clk_core), .rst_core_n(device_rst_core_n), .clk_reg(clk_reg), .rst_reg_n(rst_reg_n),
    .adc_valid(adc_valid), .adc_sin0(adc[0]), .adc_cos0(adc[1]), .adc_sin1(adc[2]), .adc_cos1(adc[3]),
    .adc_sin2(adc[4]), .adc_cos2(adc[5]), .adc_sin3(adc[6]), .adc_cos3(adc[7]),
    .pos_valid(), .pos_position(), .pos_velocity(), .pos_status(),
    .reg_req(reg_req), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_ack(device_ack), .reg_rdata(device_rdata),
    .scan_en(1'b0), .scan_mode(1'b0), .scan_in(11'd0), .scan_out()
  );

  primula_enc reference (
    .clk_core(clk_core), .rst_core_n(reference_rst_core_n), .clk_reg(clk_reg), .rst_reg_n(rst_reg_n),
    .adc_valid(adc_valid), .adc_sin0(adc[0]), .adc_cos0(adc[1]), .adc_sin1(adc[2]), .adc_cos1(adc[3]),
    .adc_sin2(adc[4]), .adc_cos2(adc[5]), .adc_sin3(adc[6]), .adc_cos3(adc[7]),
    .pos_valid(), .pos_position(), .pos_velocity(), .pos_status(),
    .reg_req(reg_req), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_ack(reference_ack), .reg_rdata(reference_rdata),
    .scan_en(1'b0), .scan_mode(1'b0), .scan_in(11'd0), .scan_out()
  );

  // SRAM pins
  wire [3:0][8:0]       device_enables;
  wire [3:0][2:0][7:0]  device_address;
  wire [3:0][2:0][31:0] device_data;
  wire [3:0][8:0]       reference_enables;
  wire [3:0][2:0][7:0]  reference_address;
  wire [3:0][2:0][31:0] reference_data;

  `SRAM_PINS(device, 0, device_enables, device_address, device_data)
  `SRAM_PINS(device, 1, device_enables, device_address, device_data)
  `SRAM_PINS(device, 2, device_enables, device_address, device_data)
  `SRAM_PINS(device, 3, device_enables, device_address, device_data)
  `SRAM_PINS(reference, 0, reference_enables, reference_address, reference_data)
  `SRAM_PINS(reference, 1, reference_enables, reference_address, reference_data)
  `SRAM_PINS(reference, 2, reference_enables, reference_address, reference_data)
  `SRAM_PINS(reference, 3, reference_enables, reference_address, reference_data)

  // trial plan
  int trial_count;
  int activity [MAX_TRIALS];
  int partition [MAX_TRIALS];
  int lane [MAX_TRIALS];
  int offset [MAX_TRIALS];
  int lead_ps [MAX_TRIALS];
  int late_ps [MAX_TRIALS];
  int sector [MAX_TRIALS];
  int other_sector [MAX_TRIALS];
  logic [31:0] write_data [MAX_TRIALS];
  int samples [MAX_TRIALS][8];

  // run state
  int trial;
  int edge_count;
  int trial_start;
  int reset_edge;
  bit watching;
  realtime late_delay_ns;
  logic late_reset_n;
  logic [15:0] dither;
  int failures;
  int reported;
  int compared [ACTIVITIES][3];
  int dropped [ACTIVITIES][3];
  int mismatched [ACTIVITIES];
  int trials_of [ACTIVITIES];
  int partition_compared [PARTITIONS];
  int partition_mismatched [PARTITIONS];

  // register values held in lane 0 of the device
  logic       held_update [1:3];
  logic       held_access [1:3];
  logic       held_access_write [1:3];
  logic       held_same [1:3];
  logic       held_writer [1:3];
  logic [7:0] held_sector [1:3];
  logic [1:0] held_forward_update [1:3];
  logic [1:0] held_forward_access [1:3];
  logic [15:0] held_residual [1:3];
  logic [31:0] held_capture;
  logic [31:0] held_written_2;
  logic [31:0] held_written_3;

  function automatic string activity_name(input int a);
    case (a)
      UPDATE:           return "learning update";
      SLOT_WRITE:       return "learning-table write, same sector";
      PORT_A_WRITE:     return "learning-table write, port A";
      CORRECTION_WRITE: return "correction-table write";
      default:          return "unknown activity";
    endcase
  endfunction

  function automatic string partition_name(input int p);
    case (p)
      0:  return "whole core at once";
      1:  return "table unit late";
      2:  return "register file late";
      3:  return "nonius late";
      4:  return "table unit and nonius late";
      5:  return "register file and table unit late";
      6:  return "all but the table unit late";
      7:  return "lane 0 slot_writer[3] late";
      8:  return "lane 0 slot_writer[3] and slot_sector[3] late";
      9:  return "lane 0 slot pipeline late";
      10: return "lane 0 slot pipeline and residuals late";
      11: return "lane 0 learning side late";
      default: return "unknown partition";
    endcase
  endfunction

  function automatic string port_name(input int p);
    case (p)
      0:       return "correction";
      1:       return "learning A";
      default: return "learning B";
    endcase
  endfunction

  function automatic string padded(input string text, input int width);
    string out;
    out = text;
    while (out.len() < width)
      out = {out, " "};
    return out;
  endfunction

  task automatic fail(input string message);
    $display("%s", message);
    $display("BENCH FAIL");
    $fatal(1);
  endtask

  // plan file: a count, then one trial a line
  task automatic load_plan();
    string path;
    string line;
    int fd;
    int fields;
    int a, p, k, o, lead, late, s, other;
    logic [31:0] data;
    int v [8];

    if (!$value$plusargs("plan=%s", path))
      path = "tests/cases/reset_skew/trials.txt";
    fd = $fopen(path, "r");
    if (fd == 0)
      fail($sformatf("cannot open %s", path));
    if ($fgets(line, fd) == 0 || $sscanf(line, "%d", trial_count) != 1)
      fail($sformatf("%s: first line is not a trial count", path));
    if (trial_count < 1 || trial_count > MAX_TRIALS)
      fail($sformatf("%s: trial count %0d out of range", path, trial_count));
    for (int t = 0; t < trial_count; t++) begin
      if ($fgets(line, fd) == 0)
        fail($sformatf("%s holds %0d trials, not %0d", path, t, trial_count));
      fields = $sscanf(line, "%d %d %d %d %d %d %d %d %h %d %d %d %d %d %d %d %d", a, p, k, o, lead, late, s, other,
                       data, v[0], v[1], v[2], v[3], v[4], v[5], v[6], v[7]);
      if (fields != FIELDS || a < 0 || a >= ACTIVITIES || p < 0 || p >= PARTITIONS || k < 0 || k > 3 || o < 0
          || lead <= 0 || lead > 5400 || late <= 0 || late >= 6000 || s < 0 || s > 255 || other < 0 || other > 255
          || other == s)
        fail($sformatf("%s line %0d is malformed", path, t + 2));
      activity[t] = a;
      partition[t] = p;
      lane[t] = k;
      offset[t] = o;
      lead_ps[t] = lead;
      late_ps[t] = late;
      sector[t] = s;
      other_sector[t] = other;
      write_data[t] = data;
      for (int j = 0; j < 8; j++) begin
        if (v[j] < -8192 || v[j] > 8191)
          fail($sformatf("%s line %0d: sample %0d out of range", path, t + 2, v[j]));
        samples[t][j] = v[j];
      end
    end
    if ($fgets(line, fd) != 0 && line.len() > 1)
      fail($sformatf("%s holds more than %0d trials", path, trial_count));
    $fclose(fd);
  endtask

  // register port, driven into both instances
  task automatic check_acks();
    if (device_ack !== reference_ack)
      fail($sformatf("trial %0d: reg_ack differs before the reset: device %b, reference %b", trial, device_ack,
                     reference_ack));
  endtask

  task automatic request(input logic [11:0] addr, input logic [31:0] data);
    @(posedge clk_reg);
    #(REG_SKEW_NS);
    reg_write = 1'b1;
    reg_addr = addr;
    reg_wdata = data;
    reg_req = 1'b1;
  endtask

  task automatic register_write(input logic [11:0] addr, input logic [31:0] data);
    int waited;
    request(addr, data);
    waited = 0;
    do begin
      @(posedge clk_reg);
      #(REG_SKEW_NS);
      check_acks();
      waited++;
      if (waited > ACK_WAIT)
        fail($sformatf("trial %0d: write of %03h not acknowledged", trial, addr));
    end while (device_ack !== 1'b1);
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(posedge clk_reg);
      #(REG_SKEW_NS);
      check_acks();
      waited++;
      if (waited > ACK_WAIT)
        fail($sformatf("trial %0d: reg_ack of the write of %03h stays high", trial, addr));
    end while (device_ack !== 1'b0);
  endtask

  // the delayed part of the device sees its reset late_delay_ns after rst_core_n
  always @(device.core_reset_n)
    late_reset_n <= #(late_delay_ns) device.core_reset_n;

  task automatic delay_reset(input int p);
    case (p)
      1: force device.u_table.rst_n = late_reset_n;
      2: force device.u_reg_file.rst_n = late_reset_n;
      3: force device.u_nonius.rst_n = late_reset_n;
      4: begin
        force device.u_table.rst_n = late_reset_n;
        force device.u_nonius.rst_n = late_reset_n;
      end
      5: begin
        force device.u_reg_file.rst_n = late_reset_n;
        force device.u_table.rst_n = late_reset_n;
      end
      6: begin
        force device.u_reg_file.rst_n = late_reset_n;
        force device.u_nonius.rst_n = late_reset_n;
        force device.u_tile0.rst_core_n = late_reset_n;
        force device.u_tile1.rst_core_n = late_reset_n;
        force device.u_tile2.rst_core_n = late_reset_n;
        force device.u_tile3.rst_core_n = late_reset_n;
      end
      default: ;
    endcase
  endtask

  task automatic free_reset();
    release device.u_table.rst_n;
    release device.u_reg_file.rst_n;
    release device.u_nonius.rst_n;
    release device.u_tile0.rst_core_n;
    release device.u_tile1.rst_core_n;
    release device.u_tile2.rst_core_n;
    release device.u_tile3.rst_core_n;
  endtask

  // The lane's registers share one reset port, which the simulator merges with the table unit's, so a
  // partition inside the lane forces the registers themselves. Each keeps its value through the first
  // reset edge and takes the reset at the edge after, which the pin registers do not sample.
  task automatic hold_lane0(input int p);
    case (p)
      7: `HOLD(held_writer[3], `LANE0.slot_writer[3])
      8: begin
        `HOLD(held_writer[3], `LANE0.slot_writer[3])
        `HOLD(held_sector[3], `LANE0.slot_sector[3])
      end
      9, 10, 11: begin
        `HOLD_SLOTS(held_update, slot_update)
        `HOLD_SLOTS(held_access, slot_access)
        `HOLD_SLOTS(held_access_write, slot_access_write)
        `HOLD_SLOTS(held_same, slot_same)
        `HOLD_SLOTS(held_writer, slot_writer)
        `HOLD_SLOTS(held_sector, slot_sector)
        `HOLD_SLOTS(held_forward_update, slot_forward_update)
        `HOLD_SLOTS(held_forward_access, slot_forward_access)
        if (p >= 10)
          `HOLD_SLOTS(held_residual, slot_residual)
        if (p == 11) begin
          `HOLD(held_capture, `LANE0.learn_capture)
          `HOLD(held_written_2, `LANE0.written_2)
          `HOLD(held_written_3, `LANE0.written_3)
        end
      end
      default: ;
    endcase
  endtask

  task automatic free_lane0();
    `FREE_SLOTS(slot_update)
    `FREE_SLOTS(slot_access)
    `FREE_SLOTS(slot_access_write)
    `FREE_SLOTS(slot_same)
    `FREE_SLOTS(slot_writer)
    `FREE_SLOTS(slot_sector)
    `FREE_SLOTS(slot_forward_update)
    `FREE_SLOTS(slot_forward_access)
    `FREE_SLOTS(slot_residual)
    release `LANE0.learn_capture;
    release `LANE0.written_2;
    release `LANE0.written_3;
  endtask

  // pins sampled between two edges are those of the write that the SRAM carries out at the next edge
  task automatic compare_pins();
    int carried;
    logic d_write, r_write;
    logic [2:0] d_enables, r_enables;
    logic [7:0] d_addr, r_addr;
    logic [31:0] d_data, r_data;

    carried = edge_count + 1;
    for (int k = 0; k < 4; k++) begin
      for (int p = 0; p < 3; p++) begin
        d_enables = device_enables[k][3 * p +: 3];
        r_enables = reference_enables[k][3 * p +: 3];
        d_addr = device_address[k][p];
        r_addr = reference_address[k][p];
        d_data = device_data[k][p];
        r_data = reference_data[k][p];
        d_write = d_enables[2] & d_enables[1];
        r_write = r_enables[2] & r_enables[1];

        if (carried <= reset_edge) begin
          if (d_enables !== r_enables || ((d_enables[2] !== 1'b0) && (d_addr !== r_addr || (d_write !== 1'b0
              && d_data !== r_data))))
            fail($sformatf("trial %0d: lane %0d %s pins differ before the reset, edge %0d: device %b %02h %08h, %s",
                           trial, k, port_name(p), carried, d_enables, d_addr, d_data,
                           $sformatf("reference %b %02h %08h", r_enables, r_addr, r_data)));
        end else if (carried <= reset_edge + WINDOW) begin
          if (d_write !== 1'b0) begin
            compared[activity[trial]][p]++;
            partition_compared[partition[trial]]++;
            if (r_write !== 1'b1 || d_write !== 1'b1 || d_addr !== r_addr || d_data !== r_data) begin
              failures++;
              mismatched[activity[trial]]++;
              partition_mismatched[partition[trial]]++;
              if (reported < REPORT_LIMIT) begin
                reported++;
                $display("trial %0d (%s, %s, lane %0d, reset edge %0d after start): edge E+%0d lane %0d %s: %s",
                         trial, activity_name(activity[trial]),
                         partition_name(partition[trial]), lane[trial], offset[trial] + 1, carried - reset_edge, k,
                         port_name(p), {$sformatf("device writes %02h data %08h (men %b wen %b), reference ", d_addr,
                         d_data, d_enables[2], d_enables[1]), r_write === 1'b1 ? $sformatf("writes %02h data %08h",
                         r_addr, r_data) : "writes nothing"});
              end
            end
          end else if (r_write === 1'b1) begin
            dropped[activity[trial]][p]++;
          end
        end
      end
    end
  endtask

  always @(posedge clk_core) begin
    edge_count++;
    if (trial < trial_count && edge_count - trial_start > TRIAL_LIMIT)
      fail($sformatf("trial %0d: not done after %0d cycles", trial, TRIAL_LIMIT));
  end

  always @(negedge clk_core)
    if (watching)
      compare_pins();

  // clk_core rises at edge n at this time
  function automatic realtime edge_time(input int n);
    return CORE_PERIOD_NS / 2.0 + (n - 1) * CORE_PERIOD_NS;
  endfunction

  task automatic wait_edge(input int target);
    while (edge_count < target)
      @(posedge clk_core);
    #(CORE_SKEW_NS);
  endtask

  task automatic run_trial();
    int start;
    int waited;

    trials_of[activity[trial]]++;
    trial_start = edge_count;

    // both instances leave reset together, and the pins are compared from then on
    @(posedge clk_core);
    #(CORE_PERIOD_NS / 2.0);
    device_rst_core_n = 1'b1;
    reference_rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    reset_edge = 1 << 30;
    watching = 1'b1;

    // learning words of the sector cleared in every track, then learning on
    for (int k = 0; k < 4; k++)
      register_write(12'h800 + 12'(k << 8) + 12'(sector[trial]), 32'd0);
    register_write(ADDR_CTRL, LEARN_ONLY);
    wait_edge(edge_count + LEARN_SETTLE);

    // reset edge E of the device
    if (activity[trial] == UPDATE) begin
      start = edge_count;
    end else begin
      case (activity[trial])
        SLOT_WRITE:   request(12'h800 + 12'(lane[trial] << 8) + 12'(sector[trial]), write_data[trial]);
        PORT_A_WRITE: request(12'h800 + 12'(lane[trial] << 8) + 12'(other_sector[trial]), write_data[trial]);
        default:      request(12'h400 + 12'(lane[trial] << 8) + 12'(sector[trial]), write_data[trial]);
      endcase
      waited = 0;
      do begin
        @(posedge clk_core);
        #(CORE_SKEW_NS);
        waited++;
        if (waited > START_WAIT)
          fail($sformatf("trial %0d: the table access never started", trial));
      end while (device.table_start !== 1'b1);
      start = edge_count;
    end

    // rst_core_n of the device falls lead_ps before E, the delayed part sees it late_ps after E, and the
    // reference sees it one period later than the device
    reset_edge = start + offset[trial] + 1;
    late_delay_ns = (lead_ps[trial] + late_ps[trial]) / 1000.0;
    #(edge_time(reset_edge) - lead_ps[trial] / 1000.0 - $realtime);
    delay_reset(partition[trial]);
    hold_lane0(partition[trial]);
    device_rst_core_n = 1'b0;
    fork
      begin
        #(edge_time(reset_edge) + late_ps[trial] / 1000.0 - $realtime);
        if (edge_count != reset_edge)
          fail($sformatf("trial %0d: reset placed before edge %0d, not %0d", trial, edge_count, reset_edge));
        free_lane0();
      end
      begin
        #(edge_time(reset_edge) + CORE_PERIOD_NS - lead_ps[trial] / 1000.0 - $realtime);
        reference_rst_core_n = 1'b0;
      end
    join
    wait_edge(reset_edge + WINDOW);
    watching = 1'b0;

    // abandon the access, free the forced nets and reset both instances again, so that every register
    // sees a falling reset before the next trial
    reg_req = 1'b0;
    rst_reg_n = 1'b0;
    free_reset();
    device_rst_core_n = 1'b1;
    reference_rst_core_n = 1'b1;
    wait_edge(edge_count + REARM_CYCLES);
    device_rst_core_n = 1'b0;
    reference_rst_core_n = 1'b0;
    wait_edge(edge_count + RESET_CYCLES);
  endtask

  task automatic finish_run();
    int total;
    int ports [3];

    total = 0;
    ports = '{0, 0, 0};
    $display("activity                            trials  correction  learning A  learning B  dropped  mismatches");
    for (int a = 0; a < ACTIVITIES; a++) begin
      $display("%s %7d %11d %11d %11d %8d %11d", padded(activity_name(a), 34), trials_of[a], compared[a][0],
               compared[a][1], compared[a][2], dropped[a][0] + dropped[a][1] + dropped[a][2], mismatched[a]);
      for (int p = 0; p < 3; p++) begin
        total += compared[a][p];
        ports[p] += compared[a][p];
      end
    end
    $display("partition                                       compared  mismatches");
    for (int p = 0; p < PARTITIONS; p++)
      $display("%2d %s %8d %11d", p, padded(partition_name(p), 44), partition_compared[p], partition_mismatched[p]);
    $display("FIGURE writes_compared %0d", total);
    if (failures > 0)
      fail($sformatf("%0d SRAM writes of the device differ from the reference", failures));
    if (total == 0)
      fail("no SRAM write of the device was compared");
    for (int p = 0; p < 3; p++)
      if (ports[p] == 0)
        fail($sformatf("no %s write of the device was compared", port_name(p)));
    $display("BENCH PASS");
    $finish;
  endtask

  initial begin
    edge_count = 0;
    trial_start = 0;
    trial_count = 0;
    watching = 1'b0;
    reset_edge = 1 << 30;
    late_delay_ns = 0.0;
    failures = 0;
    reported = 0;
    dither = 16'hACE1;
    load_plan();
    $display("reset skew: %0d trials, clk_core %0.3f ns", trial_count, CORE_PERIOD_NS);

    fork
      forever #(CORE_PERIOD_NS / 2.0) clk_core = ~clk_core;
      begin
        #(POWER_UP_CYCLES * CORE_PERIOD_NS + REG_PHASE_NS);
        forever begin
          clk_reg = 1'b1;
          #(REG_PERIOD_NS / 2.0);
          clk_reg = 1'b0;
          #(REG_PERIOD_NS / 2.0);
        end
      end
    join_none

    // a few cycles out of reset first, so that the synchronizers see a falling reset
    #(POWER_UP_CYCLES * CORE_PERIOD_NS);
    device_rst_core_n = 1'b0;
    reference_rst_core_n = 1'b0;
    adc_valid = 1'b1;
    wait_edge(edge_count + RESET_CYCLES);
    for (trial = 0; trial < trial_count; trial++)
      run_trial();
    finish_run();
  end

  // a small dither on every sample, so that the learned sums change from update to update
  always @(posedge clk_core) begin
    #(CORE_SKEW_NS);
    dither = {dither[14:0], dither[15] ^ dither[13] ^ dither[12] ^ dither[10]};
    for (int j = 0; j < 8; j++)
      adc[j] = 14'(samples[trial < trial_count ? trial : 0][j] + int'(dither[2 * j % 16 +: 2]) - 1);
  end

endmodule
