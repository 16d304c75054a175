`timescale 1ns / 1ps

module decode_engine_tb;

  // SIZES
  localparam int Slots       = 2;
  localparam int RecordDepth = 16384;
  localparam int BeatDepth   = 16384;
  localparam int FrameDepth  = 8192;
  localparam int ConfigDepth = 4096;
  localparam int RestartDepth = 32768;
  localparam int Unbounded   = 32'h7fff_ffff;

  localparam logic [31:0] IdValue = 32'h4450_4531;

  // reset index: 0 rst_n, 1 rst_bit_n, 2 rst_core_n, 3 rst_cfg_n
  localparam int ResetBlock = 0;
  localparam int ResetBit   = 1;
  localparam int ResetCore  = 2;
  localparam int ResetCfg   = 3;

  // PORTS
  logic        clk_bit    = 1'b0;
  logic        scan_clk   = 1'b0;
  logic        rst_n      = 1'b1;
  logic        rst_bit_n  = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_cfg_n  = 1'b0;
  logic [63:0] rec_data [4];
  logic [3:0]  rec_valid = '0;
  wire  [3:0]  rec_ready;
  wire  [63:0] res_data;
  wire  [7:0]  res_user;
  wire         res_last;
  wire         res_valid;
  logic        res_ready  = 1'b0;
  wire  [3:0]  trigger;
  logic [11:0] awaddr     = '0;
  logic        awvalid    = 1'b0;
  wire         awready;
  logic [31:0] wdata      = '0;
  logic [3:0]  wstrb      = '0;
  logic        wvalid     = 1'b0;
  wire         wready;
  wire  [1:0]  bresp;
  wire         bvalid;
  logic        bready     = 1'b0;
  logic [11:0] araddr     = '0;
  logic        arvalid    = 1'b0;
  wire         arready;
  wire  [31:0] rdata;
  wire  [1:0]  rresp;
  wire         rvalid;
  logic        rready     = 1'b0;
  wire         core_phase;
  wire         cfg_phase;
  logic        test_mode  = 1'b0;
  logic        scan_en    = 1'b0;
  logic [19:0] scan_in    = '0;
  wire  [19:0] scan_out;

  initial begin
    for (int p = 0; p < 4; p++) begin
      rec_data[p] = '0;
    end
  end

  decode_engine dut (
    .clk_bit        (clk_bit),
    .scan_clk       (scan_clk),
    .rst_n          (rst_n),
    .rst_bit_n      (rst_bit_n),
    .rst_core_n     (rst_core_n),
    .rst_cfg_n      (rst_cfg_n),
    .s_rec0_tdata   (rec_data[0]),
    .s_rec0_tvalid  (rec_valid[0]),
    .s_rec0_tready  (rec_ready[0]),
    .s_rec1_tdata   (rec_data[1]),
    .s_rec1_tvalid  (rec_valid[1]),
    .s_rec1_tready  (rec_ready[1]),
    .s_rec2_tdata   (rec_data[2]),
    .s_rec2_tvalid  (rec_valid[2]),
    .s_rec2_tready  (rec_ready[2]),
    .s_rec3_tdata   (rec_data[3]),
    .s_rec3_tvalid  (rec_valid[3]),
    .s_rec3_tready  (rec_ready[3]),
    .m_res_tdata    (res_data),
    .m_res_tuser    (res_user),
    .m_res_tlast    (res_last),
    .m_res_tvalid   (res_valid),
    .m_res_tready   (res_ready),
    .trigger        (trigger),
    .s_axil_awaddr  (awaddr),
    .s_axil_awvalid (awvalid),
    .s_axil_awready (awready),
    .s_axil_wdata   (wdata),
    .s_axil_wstrb   (wstrb),
    .s_axil_wvalid  (wvalid),
    .s_axil_wready  (wready),
    .s_axil_bresp   (bresp),
    .s_axil_bvalid  (bvalid),
    .s_axil_bready  (bready),
    .s_axil_araddr  (araddr),
    .s_axil_arvalid (arvalid),
    .s_axil_arready (arready),
    .s_axil_rdata   (rdata),
    .s_axil_rresp   (rresp),
    .s_axil_rvalid  (rvalid),
    .s_axil_rready  (rready),
    .core_phase     (core_phase),
    .cfg_phase      (cfg_phase),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // RUN SETTINGS
  string  test_name;
  string  case_dir = "tests/cases";
  real    period_ns = 5.0;
  longint bit_limit = 300000;

  bit honor_gaps;          // follow the gap column of the record files
  int ready_mode;          // 0 high, 1 random, 2 random with long stalls, 3 held low
  bit axil_random;         // random bready, rready and wstrb
  bit readback_live;       // read back every write made during traffic
  bit measure_rate;
  bit measure_latency;

  // ERRORS
  int error_count = 0;
  int error_limit = 20;
  int lane_takes = 0;      // seen by the lane settings check
  int lane_changes = 0;

  // CYCLE COUNTS
  longint bit_count  = 0;
  longint core_count = 0;
  event   cycle_done;

  // SAMPLES TAKEN BEFORE EACH CLK_BIT EDGE
  logic [3:0]  rec_ready_s;
  logic [63:0] res_data_s;
  logic [7:0]  res_user_s;
  logic        res_last_s;
  logic        res_valid_s;
  logic [3:0]  trigger_s;
  logic        awready_s;
  logic        wready_s;
  logic [1:0]  bresp_s;
  logic        bvalid_s;
  logic        arready_s;
  logic [31:0] rdata_s;
  logic [1:0]  rresp_s;
  logic        rvalid_s;
  logic        core_phase_s;
  logic        cfg_phase_s;
  logic [19:0] scan_out_s;
  logic [81:0] core_outputs_p;
  logic [40:0] cfg_outputs_p;

  // RANDOM
  logic [31:0] random_state = 32'h2545_f491;

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  // REPORTING
  function automatic void finish_bench();
    if (measure_rate && rate_lowest >= 0) begin
      $display("FIGURE record_rate_pct %0d", rate_lowest);
    end
    if (measure_latency && latency_frames > 0) begin
      note($sformatf("latency over %0d frames, %0d ended before their completing record", latency_frames,
                     latency_early));
      $display("FIGURE frame_latency_cycles %0d", latency_worst);
    end
    $display("bench: %0d frames received, records taken %0d %0d %0d %0d, refused %0d %0d %0d %0d",
             frames_total, accepted_total[0], accepted_total[1], accepted_total[2], accepted_total[3],
             refused[0], refused[1], refused[2], refused[3]);
    $display("bench: trigger pulses %0d %0d %0d %0d", pulses[0], pulses[1], pulses[2], pulses[3]);
`ifdef LANE_SETTINGS_TAKE
    $display("bench: lane settings taken %0d times, changed %0d times", lane_takes, lane_changes);
`else
    $display("bench: lane settings not checked, bit recovery has no settings_take");
`endif
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", error_count);
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL [bit %0d core %0d] %s", bit_count, core_count, message);
    if (error_count >= error_limit) begin
      finish_bench();
    end
  endfunction

  function automatic void note(string message);
    $display("bench: [core %0d] %s", core_count, message);
  endfunction

  // CASE STORAGE
  logic [79:0] record_memory  [Slots * 4 * RecordDepth];
  logic [71:0] config_memory  [Slots * ConfigDepth];
  logic [75:0] beat_memory    [Slots * BeatDepth];
  logic [95:0] latency_memory [Slots * FrameDepth];
  int          frame_first    [Slots * FrameDepth];
  int          frame_beats    [Slots * FrameDepth];
  int          record_count   [Slots][4];
  int          config_count   [Slots];
  int          beat_count     [Slots];
  int          frame_count    [Slots];
  string       case_name      [Slots];
  logic [95:0] restart_memory [Slots * RestartDepth];
  int          restart_count  [Slots];

  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      return 1'b0;
    end
    $fclose(fd);
    return 1'b1;
  endfunction

  function automatic void load_case(int slot, string name);
    string path;
    int    base;
    case_name[slot] = name;

    for (int p = 0; p < 4; p++) begin
      path = $sformatf("%s/%s.rec%0d.hex", case_dir, name, p);
      base = (slot * 4 + p) * RecordDepth;
      if (!file_exists(path)) begin
        fail($sformatf("missing case file %s", path));
        finish_bench();
      end
      $readmemh(path, record_memory, base);
      record_count[slot][p] = -1;
      for (int i = 0; i < RecordDepth; i++) begin
        if (record_memory[base + i] == '1) begin
          record_count[slot][p] = i;
          break;
        end
      end
      if (record_count[slot][p] < 0) begin
        fail($sformatf("%s has no end line within %0d records", path, RecordDepth));
        finish_bench();
      end
    end

    path = $sformatf("%s/%s.cfg.hex", case_dir, name);
    base = slot * ConfigDepth;
    if (!file_exists(path)) begin
      fail($sformatf("missing case file %s", path));
      finish_bench();
    end
    $readmemh(path, config_memory, base);
    config_count[slot] = -1;
    for (int i = 0; i < ConfigDepth; i++) begin
      if (config_memory[base + i] == '1) begin
        config_count[slot] = i;
        break;
      end
    end
    if (config_count[slot] < 0) begin
      fail($sformatf("%s has no end line", path));
      finish_bench();
    end

    path = $sformatf("%s/%s.exp.hex", case_dir, name);
    base = slot * BeatDepth;
    if (!file_exists(path)) begin
      fail($sformatf("missing case file %s", path));
      finish_bench();
    end
    $readmemh(path, beat_memory, base);
    beat_count[slot] = -1;
    for (int i = 0; i < BeatDepth; i++) begin
      if (beat_memory[base + i] == '1) begin
        beat_count[slot] = i;
        break;
      end
    end
    if (beat_count[slot] < 0) begin
      fail($sformatf("%s has no end line", path));
      finish_bench();
    end

    // split the beats into frames
    frame_count[slot] = 0;
    for (int i = 0; i < beat_count[slot]; i++) begin
      int f;
      f = slot * FrameDepth + frame_count[slot];
      if (i == 0 || beat_memory[base + i - 1][72]) begin
        frame_first[f] = i;
        frame_beats[f] = 0;
      end
      frame_beats[f]++;
      if (beat_memory[base + i][72]) begin
        frame_count[slot]++;
      end
    end
    if (beat_count[slot] > 0 && !beat_memory[base + beat_count[slot] - 1][72]) begin
      fail($sformatf("%s ends inside a frame", path));
    end

    path = $sformatf("%s/%s.lat.hex", case_dir, name);
    base = slot * FrameDepth;
    if (file_exists(path)) begin
      $readmemh(path, latency_memory, base);
      if (frame_count[slot] < FrameDepth && latency_memory[base + frame_count[slot]] != '1) begin
        fail($sformatf("%s does not hold one line per expected frame", path));
      end
    end else begin
      fail($sformatf("missing case file %s", path));
    end

    // restart points of the live writes, needed only by cases that have them
    path = $sformatf("%s/%s.alt.hex", case_dir, name);
    base = slot * RestartDepth;
    restart_count[slot] = 0;
    if (file_exists(path)) begin
      $readmemh(path, restart_memory, base);
      restart_count[slot] = -1;
      for (int i = 0; i < RestartDepth; i++) begin
        if (restart_memory[base + i] == '1) begin
          restart_count[slot] = i;
          break;
        end
      end
      if (restart_count[slot] < 0) begin
        fail($sformatf("%s has no end line", path));
        finish_bench();
      end
    end
    for (int i = 0; i < config_count[slot]; i++) begin
      if (config_memory[slot * ConfigDepth + i][69] && restart_count[slot] == 0) begin
        fail($sformatf("%s has a live write but no file %s", name, path));
        finish_bench();
      end
    end

    note($sformatf("case %s: records %0d %0d %0d %0d, writes %0d, frames %0d, beats %0d", name,
                   record_count[slot][0], record_count[slot][1], record_count[slot][2],
                   record_count[slot][3], config_count[slot], frame_count[slot], beat_count[slot]));
  endfunction

  function automatic logic [79:0] record_line(int slot, int pod, int index);
    return record_memory[(slot * 4 + pod) * RecordDepth + index];
  endfunction

  function automatic logic [75:0] beat_line(int slot, int frame, int beat);
    return beat_memory[slot * BeatDepth + frame_first[slot * FrameDepth + frame] + beat];
  endfunction

  // REGISTER SHADOW
  int          predicates = 0;
  logic [31:0] parameters_value;
  logic [31:0] shadow [1024];

  function automatic logic [31:0] writable_bits(logic [11:0] address);
    int word;
    if (address[1:0] != 2'b00) begin
      return 32'h0;
    end
    if (address == 12'h004) begin
      return 32'h0000_0001;
    end
    if (address >= 12'h100 && address < 12'h300) begin
      if (int'(address - 12'h100) >= 32 * predicates) begin
        return 32'h0;
      end
      case (address[4:0])
        5'h00:   return 32'hffff_ffff;
        5'h04:   return 32'hffff_ffff;
        5'h08:   return 32'h000f_033d;
        5'h0c:   return 32'hffff_ffff;
        default: return 32'h0;
      endcase
    end
    if (address[11]) begin
      word = int'(address[8:2]);
      if (word < 32) begin
        case (word % 4)
          0:       return 32'h0003_ffff;
          1:       return 32'h000f_ffff;
          2:       return 32'h00ff_ffff;
          default: return 32'h0;
        endcase
      end
      if (word == 32) begin
        return 32'h0000_ffff;
      end
    end
    return 32'h0;
  endfunction

  // registers whose value the bench derives from its own counts
  function automatic bit counting_register(logic [11:0] address);
    int word;
    if (address == 12'h008 || address == 12'h00c || address == 12'h010) begin
      return 1'b1;
    end
    if (address[11]) begin
      word = int'(address[8:2]);
      return (word < 32 && word % 4 == 3) || word == 33;
    end
    return 1'b0;
  endfunction

  function automatic logic [31:0] register_value(logic [11:0] address);
    if (address == 12'h000) begin
      return IdValue;
    end
    if (address == 12'h014) begin
      return parameters_value;
    end
    return shadow[address[11:2]];
  endfunction

  function automatic void shadow_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] bits;
    bits = writable_bits(address);
    if (bits != 0) begin
      shadow[address[11:2]] = data & bits;
    end
  endfunction

  function automatic void clear_shadow(bit top_only);
    for (int w = 0; w < 1024; w++) begin
      if (!top_only || w < 512) begin
        shadow[w] = 32'h0;
      end
    end
  endfunction

  // RESET PORTS
  logic [3:0] reset_low = 4'hf;
  longint     reset_fall_bit [4];
  longint     reset_rise_bit [4];

  initial begin
    for (int r = 0; r < 4; r++) begin
      reset_fall_bit[r] = 0;
      reset_rise_bit[r] = -100;
    end
  end

  function automatic void drive_resets(logic [3:0] low);
    for (int r = 0; r < 4; r++) begin
      if (low[r] && !reset_low[r]) begin
        reset_fall_bit[r] = bit_count;
      end
      if (!low[r] && reset_low[r]) begin
        reset_rise_bit[r] = bit_count;
      end
    end
    reset_low  = low;
    rst_n      = !low[ResetBlock];
    rst_bit_n  = !low[ResetBit];
    rst_core_n = !low[ResetCore];
    rst_cfg_n  = !low[ResetCfg];
  endfunction

  // the ports behind reset r must be closed in this cycle
  function automatic bit closed_by(int r);
    longint grace;
    grace = (r == ResetBlock) ? 0 : 16;
    if (reset_low[r]) begin
      return bit_count > reset_fall_bit[r] + grace;
    end
    return bit_count == reset_rise_bit[r] + 1;
  endfunction

  // POWER-ON RESET
  // A reset synchronizer that starts at 0 passes no edge on when rst_n falls, so the flops
  // behind it keep their start value until their clock runs under reset. The divider is cleared
  // by the first clk_bit edge, so core_phase and cfg_phase are judged from the second. clk_core
  // and clk_cfg stay stopped until a few cycles after rst_n has risen, so their ports are judged
  // only from the samples taken after their first edge.
  bit core_cleared = 1'b0;
  bit cfg_cleared  = 1'b0;

  function automatic bit reset_recent();
    for (int r = 0; r < 4; r++) begin
      if (reset_low[r] || bit_count <= reset_rise_bit[r] + 64) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // CLOCK MONITOR
  longint release_bit    = 0;
  longint last_core_bit  = 0;
  longint last_cfg_bit   = 0;
  bit     core_started   = 1'b0;
  bit     cfg_started    = 1'b0;
  bit     restart_failed = 1'b0;
  int     core_delay     = -1;
  int     cfg_delay      = -1;

  function automatic void check_clocks();
    if (reset_low[ResetBlock] || closed_by(ResetBlock)) begin
      if ((core_phase_s || cfg_phase_s) && bit_count > 1) begin
        fail($sformatf("core_phase %0b cfg_phase %0b while rst_n holds the divider",
                       core_phase_s, cfg_phase_s));
      end
      core_started   = 1'b0;
      cfg_started    = 1'b0;
      restart_failed = 1'b0;
      release_bit    = reset_rise_bit[ResetBlock];
      return;
    end

    if (!core_started) begin
      if (core_phase_s) begin
        core_started  = 1'b1;
        last_core_bit = bit_count;
        if (core_delay < 0) begin
          core_delay = int'(bit_count - release_bit);
          note($sformatf("clk_core restarts %0d clk_bit cycles after rst_n rises", core_delay));
        end else if (core_delay != int'(bit_count - release_bit)) begin
          fail($sformatf("clk_core restarted %0d clk_bit cycles after rst_n, %0d before",
                         bit_count - release_bit, core_delay));
        end
      end
    end else begin
      if (core_phase_s != (bit_count - last_core_bit == 2)) begin
        fail($sformatf("core_phase %0b, %0d clk_bit cycles after the last clk_core edge",
                       core_phase_s, bit_count - last_core_bit));
      end
      if (core_phase_s || bit_count - last_core_bit >= 2) begin
        last_core_bit = bit_count;
      end
    end

    if (!cfg_started) begin
      if (cfg_phase_s) begin
        cfg_started  = 1'b1;
        last_cfg_bit = bit_count;
        if (!core_phase_s && !core_started) begin
          fail("cfg_phase rose before the first clk_core edge");
        end
        if (cfg_delay < 0) begin
          cfg_delay = int'(bit_count - release_bit);
          note($sformatf("clk_cfg restarts %0d clk_bit cycles after rst_n rises", cfg_delay));
        end else if (cfg_delay != int'(bit_count - release_bit)) begin
          fail($sformatf("clk_cfg restarted %0d clk_bit cycles after rst_n, %0d before",
                         bit_count - release_bit, cfg_delay));
        end
      end
    end else begin
      if (cfg_phase_s != (bit_count - last_cfg_bit == 4)) begin
        fail($sformatf("cfg_phase %0b, %0d clk_bit cycles after the last clk_cfg edge",
                       cfg_phase_s, bit_count - last_cfg_bit));
      end
      if (cfg_phase_s || bit_count - last_cfg_bit >= 4) begin
        last_cfg_bit = bit_count;
      end
    end

    if (!restart_failed && (!core_started || !cfg_started) && bit_count - release_bit > 64) begin
      restart_failed = 1'b1;
      fail("clk_core or clk_cfg did not start within 64 clk_bit cycles of rst_n");
    end
  endfunction

  // PORTS CLOSED DURING RESET
  function automatic void check_closed_ports();
    bit block;
    bit ingest;
    bit core;
    bit config_side;
    if (!core_cleared || !cfg_cleared) begin
      return;
    end
    block       = closed_by(ResetBlock);
    ingest      = block || closed_by(ResetBit) || closed_by(ResetCore);
    core        = block || closed_by(ResetCore);
    config_side = block || closed_by(ResetCfg);
    if (ingest && rec_ready_s != 4'b0000) begin
      fail($sformatf("s_rec_tready %b while its pod is in reset", rec_ready_s));
    end
    if (core && res_valid_s) begin
      fail("m_res_tvalid high while clk_core logic is in reset");
    end
    if (block && trigger_s != 4'b0000) begin
      fail("trigger high while rst_n is low");
    end
    if (config_side && (awready_s || wready_s || arready_s || bvalid_s || rvalid_s)) begin
      fail($sformatf("AXI4-Lite awready %0b wready %0b arready %0b bvalid %0b rvalid %0b in reset",
                     awready_s, wready_s, arready_s, bvalid_s, rvalid_s));
    end
  endfunction

  // clk_core and clk_cfg outputs change on their own clock edges only
  bit core_phase_p = 1'b0;
  bit cfg_phase_p  = 1'b0;

  function automatic void check_output_timing();
    logic [81:0] core_outputs;
    logic [40:0] cfg_outputs;
    core_outputs = {rec_ready_s, res_data_s, res_user_s, res_last_s, res_valid_s, trigger_s};
    cfg_outputs  = {awready_s, wready_s, bresp_s, bvalid_s, arready_s, rdata_s, rresp_s, rvalid_s};
    if (core_started && !core_phase_p && !reset_recent() && core_outputs != core_outputs_p) begin
      fail("a clk_core output changed on a clk_bit edge that is no clk_core edge");
    end
    if (cfg_started && !cfg_phase_p && !reset_recent() && cfg_outputs != cfg_outputs_p) begin
      fail("an AXI4-Lite output changed on a clk_bit edge that is no clk_cfg edge");
    end
    core_outputs_p = core_outputs;
    cfg_outputs_p  = cfg_outputs;
    core_phase_p   = core_phase_s;
    cfg_phase_p    = cfg_phase_s;
  endfunction

  // EXPECTED FRAMES
  typedef struct packed {
    logic [1:0]  slot;
    logic [19:0] frame;
    logic [39:0] offset;
    logic        may_lose;
    logic        hits_free;
  } entry_t;

  entry_t channel_queue [32][$];
  bit     frame_received [Slots * FrameDepth];
  int     exact_pending       = 0;
  int     lossy_enqueued      = 0;
  int     lossy_received      = 0;
  longint last_frame_core     = 0;

  // CHANNELS WITH A LIVE WRITE
  // Their frames are kept as they come and judged once the phase is over, against every
  // restart point that the write's issue and response allow.
  bit          open_channel  [32];
  logic [72:0] open_beats    [32][$];
  int          live_first    [32];   // records of the pod taken when the write was issued
  int          live_last     [32];   // and when its response came
  bit          pair_channel  [32];   // a second write is chained on the first's response
  int          chain_first   [32];
  int          chain_last    [32];
  bit          open_frame    = 1'b0;
  logic [72:0] restart_beats [$];

  // RESULT STREAM STATE
  bit          in_frame        = 1'b0;
  bit          frame_valid     = 1'b0;
  entry_t      current_entry;
  int          current_beat    = 0;
  logic [3:0]  current_hits;
  bit          header_counted  = 1'b0;
  bit          result_hold     = 1'b0;
  logic [72:0] result_held;
  bit          expect_quiet    = 1'b0;
  int          ready_hold      = 0;

  int          frames_total    = 0;
  int          frames_hit      = 0;
  int          channel_frames  [32];
  int          channel_errors  [32];
  int          pulses          [4];
  int          header_hits     [4];
  int          received_hits   [4];
  logic [3:0]  trigger_p       = 4'b0000;
  int          latency_worst   = -1;
  int          latency_frames  = 0;
  int          latency_early   = 0;

  function automatic void clear_result_counts();
    frames_total = 0;
    frames_hit   = 0;
    for (int c = 0; c < 32; c++) begin
      channel_frames[c] = 0;
      channel_errors[c] = 0;
    end
  endfunction

  function automatic void clear_trigger_counts();
    for (int k = 0; k < 4; k++) begin
      pulses[k]        = 0;
      header_hits[k]   = 0;
      received_hits[k] = 0;
    end
    lossy_enqueued = 0;
    lossy_received = 0;
  endfunction

  function automatic logic [75:0] expected_beat(entry_t entry, int beat);
    logic [75:0] line;
    line = beat_line(int'(entry.slot), int'(entry.frame), beat);
    if (beat == 0) begin
      line[39:0] = line[39:0] + entry.offset;
    end
    return line;
  endfunction

  function automatic bit beat_matches(entry_t entry, int beat, logic [72:0] got);
    logic [72:0] want;
    logic [72:0] care;
    want = expected_beat(entry, beat)[72:0];
    care = '1;
    if (entry.hits_free) begin
      care[67:64] = 4'h0;
      if (beat == 0) begin
        care[59:56] = 4'h0;
      end
    end
    return ((want ^ got) & care) == 0;
  endfunction

  function automatic void enqueue_frames(int slot, logic [39:0] offset, bit may_lose, bit hits_free);
    entry_t entry;
    for (int f = 0; f < frame_count[slot]; f++) begin
      entry.slot      = 2'(slot);
      entry.frame     = 20'(f);
      entry.offset    = offset;
      entry.may_lose  = may_lose;
      entry.hits_free = hits_free;
      if (open_channel[beat_line(slot, f, 0)[44:40]]) begin
        continue;
      end
      channel_queue[beat_line(slot, f, 0)[44:40]].push_back(entry);
      frame_received[slot * FrameDepth + f] = 1'b0;
      if (may_lose) begin
        lossy_enqueued++;
      end else begin
        exact_pending++;
      end
    end
  endfunction

  function automatic void drop_lossy_entries();
    for (int c = 0; c < 32; c++) begin
      while (channel_queue[c].size() > 0 && channel_queue[c][0].may_lose) begin
        void'(channel_queue[c].pop_front());
      end
    end
  endfunction

  function automatic string beat_text(logic [72:0] beat);
    return $sformatf("last %0b user %02h data %016h", beat[72], beat[71:64], beat[63:0]);
  endfunction

  function automatic void start_frame(logic [72:0] got);
    int channel;
    int found;
    channel = int'(got[44:40]);
    found   = -1;
    if (open_channel[channel]) begin
      in_frame     = 1'b1;
      open_frame   = 1'b1;
      frame_valid  = 1'b0;
      current_beat = 0;
      return;
    end
    for (int i = 0; i < channel_queue[channel].size(); i++) begin
      if (beat_matches(channel_queue[channel][i], 0, got)) begin
        found = i;
        break;
      end
      if (!channel_queue[channel][i].may_lose) begin
        break;
      end
    end

    in_frame     = 1'b1;
    current_beat = 0;
    current_hits = got[59:56];
    if (found < 0) begin
      frame_valid = 1'b0;
      if (channel_queue[channel].size() > 0) begin
        fail($sformatf("unexpected header on channel %0d: %s, expected %s", channel, beat_text(got),
                       beat_text(expected_beat(channel_queue[channel][0], 0)[72:0])));
      end else begin
        fail($sformatf("unexpected header on channel %0d, none expected: %s", channel,
                       beat_text(got)));
      end
      return;
    end

    frame_valid = 1'b1;
    for (int i = 0; i < found; i++) begin
      void'(channel_queue[channel].pop_front());
    end
    current_entry = channel_queue[channel].pop_front();
  endfunction

  function automatic void count_frame(logic [72:0] header);
    int channel;
    channel = int'(header[44:40]);
    frames_total++;
    channel_frames[channel]++;
    if (header[55:53] != 0) begin
      channel_errors[channel]++;
    end
    if (header[59:56] != 0) begin
      frames_hit++;
    end
    for (int k = 0; k < 4; k++) begin
      if (header[56 + k]) begin
        received_hits[k]++;
      end
    end
    last_frame_core = core_count;
  endfunction

  function automatic void finish_frame(logic [72:0] header);
    count_frame(header);
    if (current_entry.may_lose) begin
      lossy_received++;
    end else begin
      exact_pending--;
    end
    frame_received[int'(current_entry.slot) * FrameDepth + int'(current_entry.frame)] = 1'b1;
    if (measure_latency) begin
      record_latency(int'(current_entry.slot), int'(current_entry.frame));
    end
  endfunction

  logic [72:0] frame_header;

  function automatic void take_beat(logic [72:0] got);
    if (!in_frame) begin
      frame_header = got;
      start_frame(got);
    end
    if (got[71:64] != {frame_header[55:53] != 3'd0, frame_header[47:45], frame_header[59:56]}) begin
      fail($sformatf("m_res_tuser %02h does not summarize header %016h", got[71:64], frame_header[63:0]));
    end
    if (open_frame) begin
      open_beats[int'(frame_header[44:40])].push_back(got);
      if (got[72]) begin
        count_frame(frame_header);
        in_frame       = 1'b0;
        open_frame     = 1'b0;
        header_counted = 1'b0;
      end
      return;
    end
    if (frame_valid) begin
      if (current_beat >= int'(frame_beats[int'(current_entry.slot) * FrameDepth + int'(current_entry.frame)])) begin
        fail($sformatf("extra beat in frame of channel %0d: %s", frame_header[44:40], beat_text(got)));
      end else if (!beat_matches(current_entry, current_beat, got)) begin
        fail($sformatf("beat %0d of frame on channel %0d: got %s, expected %s", current_beat,
                       frame_header[44:40], beat_text(got),
                       beat_text(expected_beat(current_entry, current_beat)[72:0])));
      end
    end
    current_beat++;
    if (got[72]) begin
      if (frame_valid) begin
        finish_frame(frame_header);
      end
      in_frame       = 1'b0;
      header_counted = 1'b0;
    end
  endfunction

  // RECORD STREAMS
  int          phase_slot         = 0;
  logic [39:0] phase_offset       = '0;
  bit  [3:0]   stream_on          = 4'b0000;
  int          next_index         [4];
  int          gap_left           [4];
  int          block_index        [4];
  longint      accepted_total     [4];
  longint      refused            [4];
  bit  [3:0]   closed_after_mark  = 4'b0000;
  logic [39:0] pod_timestamp      [4];
  longint      accept_core        [4][RecordDepth];
  logic [39:0] last_timestamp     = '0;
  longint      last_stamp_core    = 0;   // cycle in which last_timestamp was taken
  bit  [3:0]   mark_pending       = 4'b0000;

  // rate window
  longint      window_start       = -1;
  longint      window_end         = -1;
  longint      window_accepted    [4];
  longint      window_offered     [4];

  function automatic logic [63:0] record_for(int pod, int index);
    logic [63:0] record;
    record        = record_line(phase_slot, pod, index)[63:0];
    record[39:0]  = record[39:0] + phase_offset;
    return record;
  endfunction

  function automatic void record_edge(int pod);
    if (rec_valid[pod] && !rec_ready_s[pod]) begin
      refused[pod]++;
    end
    if (!rec_ready_s[pod]) begin
      closed_after_mark[pod] = 1'b1;
    end
    if (rec_valid[pod] && rec_ready_s[pod]) begin
      accepted_total[pod]++;
      closed_after_mark[pod] = 1'b0;
      pod_timestamp[pod]     = rec_data[pod][39:0];
      if (core_count > window_start && core_count <= window_end) begin
        window_accepted[pod]++;
      end
      if (rec_data[pod][39:0] > last_timestamp) begin
        last_timestamp  = rec_data[pod][39:0];
        last_stamp_core = core_count;
      end
      rec_valid[pod] = 1'b0;
      if (mark_pending[pod]) begin
        mark_pending[pod] = 1'b0;
      end else begin
        accept_core[pod][next_index[pod]] = core_count;
        next_index[pod]++;
        gap_left[pod] = 0;
        if (honor_gaps && next_index[pod] < record_count[phase_slot][pod]) begin
          gap_left[pod] = int'(record_line(phase_slot, pod, next_index[pod])[79:64]);
        end
      end
    end

    // A closed port after the last time mark stops the timebase for good, so a front end with an
    // empty queue sends a new mark; it changes no result.
    if (stream_on[pod] && !rec_valid[pod] && !mark_pending[pod] && closed_after_mark[pod]
        && (next_index[pod] >= record_count[phase_slot][pod] || next_index[pod] >= block_index[pod])) begin
      rec_data[pod]     = {24'h0, pod_timestamp[pod]};
      mark_pending[pod] = 1'b1;
    end
    if (mark_pending[pod]) begin
      rec_valid[pod] = 1'b1;
      return;
    end
    if (!rec_valid[pod] && stream_on[pod]) begin
      if (gap_left[pod] > 0) begin
        gap_left[pod]--;
      end else if (next_index[pod] < record_count[phase_slot][pod] && next_index[pod] < block_index[pod]) begin
        rec_valid[pod] = 1'b1;
        rec_data[pod]  = record_for(pod, next_index[pod]);
      end
    end
    if (core_count >= window_start && core_count < window_end && rec_valid[pod]) begin
      window_offered[pod]++;
    end
  endfunction

  function automatic bit streams_done();
    for (int p = 0; p < 4; p++) begin
      if (next_index[p] < record_count[phase_slot][p] || rec_valid[p]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // CASE WRITES DURING TRAFFIC
  int  config_cursor    = 0;
  bit  config_live_on   = 1'b0;
  bit  config_waiting   = 1'b0;
  bit  config_issued    = 1'b0;
  int  config_ticket    = 0;
  int  config_group     = 0;   // writes issued together before one record
  int  config_wait_list [$];
  longint config_wait_start = 0;

  function automatic void update_blocks();
    for (int p = 0; p < 4; p++) begin
      block_index[p] = Unbounded;
    end
    if (!config_live_on) begin
      return;
    end
    for (int i = config_cursor; i < config_count[phase_slot]; i++) begin
      logic [71:0] line;
      int pod;
      line = config_memory[phase_slot * ConfigDepth + i];
      pod  = int'(line[67:64]);
      if (pod < 4 && !line[69] && int'(line[63:44]) < block_index[pod]) begin
        block_index[pod] = int'(line[63:44]);
      end
    end
  endfunction

  function automatic void skip_early_writes();
    while (config_cursor < config_count[phase_slot]
           && config_memory[phase_slot * ConfigDepth + config_cursor][67:64] == 4'hf) begin
      config_cursor++;
    end
  endfunction

  // frames whose completing record (or time mark) has been accepted
  function automatic void collect_wait_list();
    config_wait_list.delete();
    for (int f = 0; f < frame_count[phase_slot]; f++) begin
      logic [95:0] line;
      int pod;
      line = latency_memory[phase_slot * FrameDepth + f];
      pod  = int'(line[91:88]);
      if (pod < 4 && int'(line[87:64]) < next_index[pod] && !frame_received[phase_slot * FrameDepth + f]
          && !open_channel[beat_line(phase_slot, f, 0)[44:40]]) begin
        config_wait_list.push_back(f);
      end
    end
  endfunction

  // AXI4-LITE MASTER
  typedef struct packed {
    logic        do_write;
    logic        do_read;
    logic [11:0] write_address;
    logic [31:0] write_data;
    logic [3:0]  strobe;
    logic [11:0] read_address;
    logic        check;
    logic [31:0] expected;
    logic [31:0] mask;
    logic        live;
    logic        chain;
  } access_t;

  access_t     access_queue [$];
  access_t     access;
  bit          access_busy     = 1'b0;
  bit          aw_done;
  bit          w_done;
  bit          ar_done;
  bit          b_done;
  bit          r_done;
  int          access_issued   = 0;
  int          access_finished = 0;
  bit          access_dropped  = 1'b0;
  longint      access_start    = 0;
  logic [31:0] read_data;
  bit          b_hold          = 1'b0;
  logic [1:0]  b_held;
  bit          r_hold          = 1'b0;
  logic [33:0] r_held;

  // global channel of a pod register address
  function automatic int register_channel(logic [11:0] address);
    return int'({address[10:9], address[6:4]});
  endfunction

  function automatic void begin_access(access_t next);
    if (next.live && next.chain) begin
      chain_first[register_channel(next.write_address)] = next_index[int'(next.write_address[10:9])];
    end else if (next.live) begin
      live_first[register_channel(next.write_address)] = next_index[int'(next.write_address[10:9])];
    end
    access       = next;
    access_busy  = 1'b1;
    aw_done      = !next.do_write;
    w_done       = !next.do_write;
    ar_done      = !next.do_read;
    b_done       = !next.do_write;
    r_done       = !next.do_read;
    access_start = bit_count;
    awvalid      = next.do_write;
    awaddr       = next.write_address;
    wvalid       = next.do_write;
    wdata        = next.write_data;
    wstrb        = next.strobe;
    arvalid      = next.do_read;
    araddr       = next.read_address;
  endfunction

  function automatic void end_access(bit dropped);
    access_busy    = 1'b0;
    access_dropped = dropped;
    awvalid        = 1'b0;
    wvalid         = 1'b0;
    arvalid        = 1'b0;
    b_hold         = 1'b0;
    r_hold         = 1'b0;
    access_finished++;
  endfunction

  function automatic void abandon_accesses();
    if (access_busy) begin
      end_access(1'b1);
    end
    while (access_queue.size() > 0) begin
      void'(access_queue.pop_front());
      access_finished++;
    end
  endfunction

  function automatic void cfg_edge();
    bit write_waiting;
    bit read_waiting;
    write_waiting = access_busy && access.do_write && aw_done && w_done && !b_done;
    read_waiting  = access_busy && access.do_read && ar_done && !r_done;

    // responses
    if (b_hold && (!bvalid_s || bresp_s != b_held)) begin
      fail("bvalid or bresp changed while bready was low");
    end
    if (r_hold && (!rvalid_s || {rresp_s, rdata_s} != r_held)) begin
      fail("rvalid, rresp or rdata changed while rready was low");
    end
    b_hold = 1'b0;
    r_hold = 1'b0;
    if (bvalid_s) begin
      if (!write_waiting) begin
        fail("bvalid without a write waiting for its response");
      end else if (bready) begin
        if (bresp_s != 2'b00) begin
          fail($sformatf("write to %03h answered with bresp %0d", access.write_address, bresp_s));
        end
        b_done = 1'b1;
        shadow_write(access.write_address, access.write_data);
        if (access.live && access.chain) begin
          chain_last[register_channel(access.write_address)] = next_index[int'(access.write_address[10:9])];
        end else if (access.live) begin
          live_last[register_channel(access.write_address)] = next_index[int'(access.write_address[10:9])];
        end
      end else begin
        b_hold = 1'b1;
        b_held = bresp_s;
      end
    end
    if (rvalid_s) begin
      if (!read_waiting) begin
        fail("rvalid without a read waiting for its data");
      end else if (rready) begin
        if (rresp_s != 2'b00) begin
          fail($sformatf("read of %03h answered with rresp %0d", access.read_address, rresp_s));
        end
        if (access.check && ((rdata_s ^ access.expected) & access.mask) != 0) begin
          fail($sformatf("read of %03h returned %08h, expected %08h (mask %08h)", access.read_address,
                         rdata_s, access.expected, access.mask));
        end
        read_data = rdata_s;
        r_done    = 1'b1;
      end else begin
        r_hold = 1'b1;
        r_held = {rresp_s, rdata_s};
      end
    end

    // address and data channels
    if (awvalid && awready_s) begin
      aw_done = 1'b1;
      awvalid = 1'b0;
    end
    if (wvalid && wready_s) begin
      w_done = 1'b1;
      wvalid = 1'b0;
    end
    if (arvalid && arready_s) begin
      ar_done = 1'b1;
      arvalid = 1'b0;
    end

    if (access_busy && b_done && r_done) begin
      end_access(1'b0);
    end
    if (access_busy && bit_count - access_start > 20000) begin
      fail($sformatf("AXI4-Lite access to %03h/%03h did not complete", access.write_address,
                     access.read_address));
      end_access(1'b1);
    end
    if (!access_busy && access_queue.size() > 0 && !reset_low[ResetBlock] && !reset_low[ResetCfg]) begin
      begin_access(access_queue.pop_front());
    end

    bready = axil_random ? random_below(4) != 0 : 1'b1;
    rready = axil_random ? random_below(4) != 0 : 1'b1;
  endfunction

  function automatic int push_access(access_t next);
    if (axil_random && next.do_write) begin
      next.strobe = 4'(random32());
    end
    access_queue.push_back(next);
    access_issued++;
    return access_issued;
  endfunction

  function automatic access_t write_access(logic [11:0] address, logic [31:0] data);
    access_t next;
    next               = '0;
    next.do_write      = 1'b1;
    next.write_address = address;
    next.write_data    = data;
    next.strobe        = 4'hf;
    return next;
  endfunction

  function automatic access_t read_access(logic [11:0] address, logic [31:0] expected, logic [31:0] mask);
    access_t next;
    next              = '0;
    next.do_read      = 1'b1;
    next.read_address = address;
    next.check        = mask != 0;
    next.expected     = expected;
    next.mask         = mask;
    return next;
  endfunction

  // read expectation from the shadow, counting registers excluded
  function automatic access_t readback_access(logic [11:0] address);
    if (counting_register(address)) begin
      return read_access(address, 32'h0, 32'h0);
    end
    if (address == 12'h014) begin
      return read_access(address, parameters_value, 32'hffff_ffff);
    end
    return read_access(address, register_value(address), 32'hffff_ffff);
  endfunction

  task automatic wait_ticket(int ticket);
    while (access_finished < ticket) begin
      @(cycle_done);
    end
  endtask

  task automatic axil_write(logic [11:0] address, logic [31:0] data);
    wait_ticket(push_access(write_access(address, data)));
  endtask

  // Queued accesses run back to back. A read expectation is taken from the shadow when it
  // is queued, so reads that depend on queued writes go after wait_queued().
  int queued_ticket = 0;

  function automatic void queue_write(logic [11:0] address, logic [31:0] data);
    queued_ticket = push_access(write_access(address, data));
  endfunction

  function automatic void queue_check(logic [11:0] address);
    queued_ticket = push_access(readback_access(address));
  endfunction

  function automatic void queue_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask);
    queued_ticket = push_access(read_access(address, expected, mask));
  endfunction

  task automatic wait_queued();
    wait_ticket(queued_ticket);
  endtask

  task automatic axil_check(logic [11:0] address);
    wait_ticket(push_access(readback_access(address)));
  endtask

  task automatic axil_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask);
    wait_ticket(push_access(read_access(address, expected, mask)));
  endtask

  task automatic axil_read(logic [11:0] address, output logic [31:0] data);
    wait_ticket(push_access(read_access(address, 32'h0, 32'h0)));
    data = read_data;
  endtask

  // write and read offered in the same cycle: the read must see the write
  task automatic axil_write_read(logic [11:0] address, logic [31:0] data);
    access_t next;
    next               = write_access(address, data);
    next.do_read       = 1'b1;
    next.read_address  = address;
    next.check         = 1'b1;
    next.mask          = 32'hffff_ffff;
    next.expected      = data & writable_bits(address);
    wait_ticket(push_access(next));
  endtask

  // RESULT AND TRIGGER MONITOR
  function automatic void result_edge();
    logic [72:0] got;
    got = {res_last_s, res_user_s, res_data_s};

    if (result_hold && !reset_recent() && (!res_valid_s || got != result_held)) begin
      fail($sformatf("m_res changed while m_res_tready was low: held %s, now valid %0b %s",
                     beat_text(result_held), res_valid_s, beat_text(got)));
    end
    result_hold = res_valid_s && !res_ready;
    result_held = got;

    if (res_valid_s && !in_frame && !header_counted) begin
      header_counted = 1'b1;
      for (int k = 0; k < 4; k++) begin
        if (res_data_s[56 + k]) begin
          header_hits[k]++;
          if (pulses[k] < header_hits[k]) begin
            fail($sformatf("header with hit %0d on channel %0d came before its trigger pulse", k,
                           res_data_s[44:40]));
            pulses[k] = header_hits[k];
          end
        end
      end
    end

    if (expect_quiet && res_valid_s) begin
      fail($sformatf("result beat after the last expected frame: %s", beat_text(got)));
      expect_quiet = 1'b0;
    end

    if (res_valid_s && res_ready) begin
      take_beat(got);
    end

    for (int k = 0; k < 4; k++) begin
      if (trigger_s[k]) begin
        if (trigger_p[k]) begin
          fail($sformatf("trigger[%0d] high in two clk_core cycles in a row", k));
        end
        pulses[k]++;
      end
    end
    if (expect_quiet && trigger_s != 0) begin
      fail("trigger pulse after the last expected frame");
    end
    trigger_p = trigger_s;
  endfunction

  function automatic void drive_result_ready();
    case (ready_mode)
      0: res_ready = 1'b1;
      1: res_ready = random_below(100) < 70;
      default: begin
        if (ready_hold > 0) begin
          ready_hold--;
          res_ready = 1'b0;
        end else if (random_below(1000) == 0) begin
          ready_hold = 200 + random_below(3000);
          res_ready  = 1'b0;
        end else begin
          res_ready = random_below(100) < 60;
        end
      end
    endcase
  endfunction

  // LATENCY
  int guard [4];

  function automatic void record_latency(int slot, int frame);
    logic [95:0] line;
    int          pod;
    int          index;
    longint      start;
    longint      span;
    line  = latency_memory[slot * FrameDepth + frame];
    pod   = int'(line[91:88]);
    index = int'(line[87:64]);
    if (pod > 3 || index >= next_index[pod]) begin
      latency_early++;
      return;
    end
    start = accept_core[pod][index];
    if (line[95:92] == 4'd1) begin
      logic [39:0] mark_time;
      longint      reach;
      mark_time = record_line(slot, pod, index)[39:0];
      reach     = longint'(line[39:0]) - longint'(mark_time) + longint'(guard[pod]);
      if (reach < 0) begin
        reach = 0;
      end
      start = start + (reach + 15) / 16;
      if (index + 1 < next_index[pod] && accept_core[pod][index + 1] < start) begin
        start = accept_core[pod][index + 1];
      end
    end
    span = core_count - start;
    latency_frames++;
    if (int'(span) > latency_worst) begin
      latency_worst = int'(span);
    end
    if (span > 28) begin
      fail($sformatf("frame %0d on channel %0d took %0d clk_core cycles", frame,
                     beat_line(slot, frame, 0)[44:40], span));
    end
  endfunction

  // CORE EDGE
  function automatic void config_edge();
    logic [71:0] line;
    logic [71:0] next_line;
    int          pod;
    bit          chained;
    logic [11:0] readbacks [$];
    if (!config_live_on || config_cursor >= config_count[phase_slot]) begin
      return;
    end
    line = config_memory[phase_slot * ConfigDepth + config_cursor];
    pod  = int'(line[67:64]);

    if (config_issued) begin
      if (access_finished >= config_ticket) begin
        config_issued = 1'b0;
        repeat (config_group) begin
          line = config_memory[phase_slot * ConfigDepth + config_cursor];
          pod  = int'(line[67:64]);
          if (pod < 4 && line[43:32] == 12'(12'h880 + 12'h200 * pod)) begin
            guard[pod] = int'(line[15:0]);
          end
          config_cursor++;
        end
        update_blocks();
      end
      return;
    end

    // a live write goes out while its pod's records keep coming
    if (pod < 4 && (next_index[pod] < int'(line[63:44]) || (rec_valid[pod] && !line[69]))) begin
      return;
    end
    if (line[68]) begin
      if (!config_waiting) begin
        config_waiting    = 1'b1;
        config_wait_start = core_count;
        collect_wait_list();
      end
      while (config_wait_list.size() > 0 && frame_received[phase_slot * FrameDepth + config_wait_list[0]]) begin
        void'(config_wait_list.pop_front());
      end
      if (config_wait_list.size() > 0) begin
        if (core_count - config_wait_start == 20000) begin
          fail($sformatf("write %0d waits for frame %0d, which never arrived", config_cursor,
                         config_wait_list[0]));
          finish_bench();
        end
        return;
      end
      config_waiting = 1'b0;
    end

    // Writes that go before the same record are queued back to back. A later one with
    // the wait flag starts a group of its own, because its frames must come out first.
    // A chained write follows the one before it with no read-back in between, so the
    // master issues it in the cycle that takes the response.
    config_group = 0;
    forever begin
      access_t next;
      next          = write_access(line[43:32], line[31:0]);
      next.live     = line[69];
      next.chain    = line[70];
      config_ticket = push_access(next);
      if (readback_live) begin
        shadow_write(line[43:32], line[31:0]);
        readbacks.push_back(line[43:32]);
      end
      config_group++;
      chained = 1'b0;
      if (config_cursor + config_group < config_count[phase_slot]) begin
        next_line = config_memory[phase_slot * ConfigDepth + config_cursor + config_group];
        chained   = next_line[70];
      end
      if (!chained) begin
        while (readbacks.size() > 0) begin
          config_ticket = push_access(readback_access(readbacks.pop_front()));
        end
      end
      if (config_cursor + config_group >= config_count[phase_slot]) begin
        break;
      end
      if (!chained && (next_line[68] || next_line[67:44] != line[67:44])) begin
        break;
      end
      line = next_line;
    end
    config_issued = 1'b1;
  endfunction

  function automatic void core_edge();
    core_count++;
    result_edge();
    for (int p = 0; p < 4; p++) begin
      record_edge(p);
    end
    if (measure_rate && core_count == window_end) begin
      print_rate();
    end
    config_edge();
    drive_result_ready();
  endfunction

  // ONE CLK_BIT CYCLE
  function automatic void sample_outputs();
    rec_ready_s  = rec_ready;
    res_data_s   = res_data;
    res_user_s   = res_user;
    res_last_s   = res_last;
    res_valid_s  = res_valid;
    trigger_s    = trigger;
    awready_s    = awready;
    wready_s     = wready;
    bresp_s      = bresp;
    bvalid_s     = bvalid;
    arready_s    = arready;
    rdata_s      = rdata;
    rresp_s      = rresp;
    rvalid_s     = rvalid;
    core_phase_s = core_phase;
    cfg_phase_s  = cfg_phase;
    scan_out_s   = scan_out;
  endfunction

  function automatic void bit_edge();
    bit_count++;
    if (bit_count > bit_limit) begin
      fail("watchdog: the run did not finish in time");
      finish_bench();
    end
    if (scan_out_s != 0) begin
      fail($sformatf("scan_out %05h in functional mode", scan_out_s));
    end
    check_clocks();
    check_closed_ports();
    check_output_timing();

    // an access in flight when the slave closes is dropped without response
    if (access_busy && ((reset_low[ResetCfg] && bit_count == reset_fall_bit[ResetCfg] + 16)
                        || (reset_low[ResetBlock] && bit_count == reset_fall_bit[ResetBlock] + 1))) begin
      end_access(1'b1);
    end

    if (core_phase_s) begin
      if (core_cleared) begin
        core_edge();
      end else if (!reset_low[ResetBlock]) begin
        core_cleared = 1'b1;
      end
    end
    if (cfg_phase_s) begin
      if (cfg_cleared) begin
        cfg_edge();
      end else if (!reset_low[ResetBlock]) begin
        cfg_cleared = 1'b1;
      end
    end
  endfunction

  // CLOCK HOLD
  // clk_bit stays low while test_mode changes, because the clock muxes switch cleanly only
  // while both of their inputs are low
  bit clock_held = 1'b0;

  // rst_n falls just after time zero, so that flops with an asynchronous reset see its
  // edge whatever value they start from
  initial begin
    #0.001;
    rst_n = 1'b0;
  end

  initial begin
    real half;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 5.0;
    end
    half = period_ns / 2.0;
    // Two time steps a cycle: outputs are sampled in the step of the rising edge, just
    // before it, and the inputs change with the falling edge. The models have no delays,
    // so nothing moves in between, and each extra step costs a full pass of the scheduler.
    forever begin
      #(half);
      if (clock_held) begin
        wait (!clock_held);
        #(half);
      end
      sample_outputs();
      clk_bit = 1'b1;
      #(half);
      bit_edge();
      ->cycle_done;
      clk_bit = 1'b0;
    end
  end

  // SEQUENCER HELPERS
  task automatic wait_bits(int count);
    repeat (count) @(cycle_done);
  endtask

  task automatic wait_cores(int count);
    longint target;
    target = core_count + count;
    while (core_count < target) begin
      @(cycle_done);
    end
  endtask

  task automatic wait_axil_idle();
    while (access_busy || access_queue.size() > 0) begin
      @(cycle_done);
    end
  endtask

  task automatic power_on_reset();
    drive_resets(4'hf);
    clear_shadow(1'b0);
    wait_bits(80);
    drive_resets(4'h0);
    for (int p = 0; p < 4; p++) begin
      accepted_total[p] = 0;
      refused[p]        = 0;
      guard[p]          = 0;
    end
    clear_result_counts();
    wait_bits(40);
  endtask

  task automatic read_parameters();
    logic [31:0] value;
    axil_expect(12'h000, IdValue, 32'hffff_ffff);
    axil_read(12'h014, value);
    parameters_value = value;
    predicates       = int'(value[7:0]);
    note($sformatf("PARAMETERS %08h: %0d predicates", value, predicates));
    if (predicates < 1 || predicates > 16) begin
      fail($sformatf("PARAMETERS gives %0d predicates, the predicate block holds 1 to 16", predicates));
      predicates = 1;
    end
  endtask

  // every register this case writes before traffic, after clearing stale ones
  // With unchanged_kept set, a register that already holds the case's value is not written
  // again, so its channel is not restarted.
  task automatic apply_config(int slot, bit check, bit unchanged_kept);
    bit written [1024];
    for (int w = 0; w < 1024; w++) begin
      written[w] = 1'b0;
    end
    for (int i = 0; i < config_count[slot]; i++) begin
      logic [71:0] line;
      line = config_memory[slot * ConfigDepth + i];
      if (line[67:64] == 4'hf) begin
        written[line[43:34]] = 1'b1;
      end
    end
    for (int w = 0; w < 1024; w++) begin
      if (!written[w] && shadow[w] != 0) begin
        queue_write(12'(w * 4), 32'h0);
      end
    end
    for (int i = 0; i < config_count[slot]; i++) begin
      logic [71:0] line;
      line = config_memory[slot * ConfigDepth + i];
      if (line[67:64] == 4'hf
          && !(unchanged_kept && shadow[line[43:34]] == (line[31:0] & writable_bits(line[43:32])))) begin
        queue_write(line[43:32], line[31:0]);
      end
    end
    wait_queued();
    for (int p = 0; p < 4; p++) begin
      guard[p] = int'(shadow[(12'h880 + 12'h200 * p) >> 2][15:0]);
    end
    if (check) begin
      for (int w = 0; w < 1024; w++) begin
        if (written[w]) begin
          queue_check(12'(w * 4));
        end
      end
      wait_queued();
    end
  endtask

  // channels that the slot's restart points name
  function automatic void open_live_channels(int slot);
    for (int c = 0; c < 32; c++) begin
      open_channel[c] = 1'b0;
      pair_channel[c] = 1'b0;
      live_first[c]   = -1;
      live_last[c]    = -1;
      chain_first[c]  = -1;
      chain_last[c]   = -1;
      open_beats[c].delete();
    end
    for (int i = 0; i < restart_count[slot]; i++) begin
      logic [95:0] line;
      line = restart_memory[slot * RestartDepth + i];
      if (line[95:92] == 4'd1) begin
        open_channel[int'({line[89:88], line[82:80]})] = 1'b1;
      end
      if (line[95:92] == 4'd4) begin
        open_channel[int'({line[89:88], line[82:80]})] = 1'b1;
        pair_channel[int'({line[89:88], line[82:80]})] = 1'b1;
      end
    end
  endfunction

  task automatic start_phase(int slot, logic [39:0] offset, bit may_lose, bit hits_free);
    phase_slot   = slot;
    phase_offset = offset;
    open_live_channels(slot);
    for (int p = 0; p < 4; p++) begin
      next_index[p] = 0;
      gap_left[p]   = honor_gaps ? int'(record_line(slot, p, 0)[79:64]) : 0;
    end
    config_cursor  = 0;
    config_issued  = 1'b0;
    config_waiting = 1'b0;
    skip_early_writes();
    config_live_on = 1'b1;
    update_blocks();
    enqueue_frames(slot, offset, may_lose, hits_free);
    stream_on = 4'hf;
  endtask

  task automatic stop_streams();
    stream_on      = 4'h0;
    config_live_on = 1'b0;
    config_issued  = 1'b0;
    update_blocks();
    for (int p = 0; p < 4; p++) begin
      rec_valid[p] = 1'b0;
    end
  endtask

  task automatic wait_streams(longint limit);
    longint start;
    start = core_count;
    while (!streams_done() || (config_live_on && config_cursor < config_count[phase_slot])) begin
      if (core_count - start > limit) begin
        fail($sformatf("records not taken: next %0d %0d %0d %0d of %0d %0d %0d %0d, write %0d of %0d",
                       next_index[0], next_index[1], next_index[2], next_index[3],
                       record_count[phase_slot][0], record_count[phase_slot][1],
                       record_count[phase_slot][2], record_count[phase_slot][3], config_cursor,
                       config_count[phase_slot]));
        finish_bench();
      end
      @(cycle_done);
    end
  endtask

  function automatic void report_missing();
    int shown;
    shown = 0;
    for (int c = 0; c < 32 && shown < 8; c++) begin
      for (int i = 0; i < channel_queue[c].size() && shown < 8; i++) begin
        if (!channel_queue[c][i].may_lose) begin
          fail($sformatf("missing frame on channel %0d: %s", c,
                         beat_text(expected_beat(channel_queue[c][i], 0)[72:0])));
          shown++;
        end
      end
    end
  endfunction

  // Beats of the outcome whose line is at position, with the first kept frames of the
  // plain run, the extra frames that follow the line and the plain run's frames from
  // resumed on. Returns how many leading beats the channel's beats share with it.
  function automatic int restart_match(int slot, int c, int plain [$], int position);
    logic [95:0] line;
    bit          header;
    int          extra;
    int          same;
    line = restart_memory[slot * RestartDepth + position];
    restart_beats.delete();
    for (int k = 0; k < int'(line[55:40]); k++) begin
      for (int b = 0; b < frame_beats[slot * FrameDepth + plain[k]]; b++) begin
        restart_beats.push_back(expected_beat(plain_entry(slot, plain[k]), b)[72:0]);
      end
    end
    header = 1'b1;
    extra  = 0;
    for (int j = position + 1; extra < int'(line[23:16]); j++) begin
      logic [72:0] beat;
      beat = restart_memory[slot * RestartDepth + j][72:0];
      if (header) begin
        beat[39:0] = beat[39:0] + phase_offset;
      end
      header = beat[72];
      if (beat[72]) begin
        extra++;
      end
      restart_beats.push_back(beat);
    end
    for (int k = int'(line[39:24]); k < plain.size(); k++) begin
      for (int b = 0; b < frame_beats[slot * FrameDepth + plain[k]]; b++) begin
        restart_beats.push_back(expected_beat(plain_entry(slot, plain[k]), b)[72:0]);
      end
    end

    same = 0;
    while (same < restart_beats.size() && same < open_beats[c].size()
           && restart_beats[same] == open_beats[c][same]) begin
      same++;
    end
    return same;
  endfunction

  // A restart point gives the first kept frames of the plain run, its extra frames and the
  // plain run's frames from resumed on. Some point in the write's range must give exactly
  // the beats that came.
  function automatic void judge_open_channels(int slot);
    for (int c = 0; c < 32; c++) begin
      int          plain [$];
      int          lowest;
      int          highest;
      int          listed;
      int          matched;
      int          best;
      int          best_point;
      logic [72:0] best_got;
      logic [72:0] best_want;
      if (!open_channel[c] || pair_channel[c]) begin
        continue;
      end
      for (int f = 0; f < frame_count[slot]; f++) begin
        if (int'(beat_line(slot, f, 0)[44:40]) == c) begin
          plain.push_back(f);
        end
      end
      if (live_first[c] < 0 || live_last[c] < 0) begin
        fail($sformatf("channel %0d: its live write was never answered", c));
        continue;
      end
      // records accepted just before the write may still be inside the pod
      lowest     = live_first[c] - 16;
      highest    = live_last[c];
      listed     = -1;
      matched    = -1;
      best       = -1;
      best_point = -1;
      best_got   = '0;
      best_want  = '0;
      for (int i = 0; i < restart_count[slot]; i++) begin
        logic [95:0] line;
        int          point;
        int          same;
        line = restart_memory[slot * RestartDepth + i];
        if (line[95:92] != 4'd1 || int'({line[89:88], line[82:80]}) != c) begin
          continue;
        end
        point = int'(line[79:56]);
        if (point > listed) begin
          listed = point;
        end
        if (point < lowest || point > highest || matched >= 0) begin
          continue;
        end

        same = restart_match(slot, c, plain, i);
        if (same == restart_beats.size() && same == open_beats[c].size()) begin
          matched = point;
        end else if (same > best) begin
          best       = same;
          best_point = point;
          best_got   = same < open_beats[c].size() ? open_beats[c][same] : '0;
          best_want  = same < restart_beats.size() ? restart_beats[same] : '0;
        end
      end

      if (listed < highest) begin
        fail($sformatf("channel %0d: the live write issued at record %0d was answered at record %0d, past the last restart point listed (%0d)",
                       c, live_first[c], highest, listed));
      end else if (matched < 0) begin
        fail($sformatf("channel %0d: %0d beats fit no single restart between records %0d and %0d (write issued at record %0d, %0d frames without a restart)",
                       c, open_beats[c].size(), lowest, highest, live_first[c], plain.size()));
        if (best_point >= 0) begin
          fail($sformatf("channel %0d: nearest is a restart before record %0d, which differs at beat %0d: got %s, expected %s",
                         c, best_point, best, beat_text(best_got), beat_text(best_want)));
        end
      end else begin
        note($sformatf("channel %0d: frames of one restart before record %0d (write issued at record %0d, answered at %0d)",
                       c, matched, live_first[c], live_last[c]));
      end
    end
  endfunction

  // A chained pair's frames must be those of some first restart inside the first write's
  // window and second restart, no earlier, inside the second's. The ranges of the slot's
  // file give the outcome line of each such pair.
  function automatic void judge_pair_channels(int slot);
    for (int c = 0; c < 32; c++) begin
      int          plain [$];
      int          same_of [int];
      int          lowest_first;
      int          highest_first;
      int          lowest_second;
      int          highest_second;
      int          listed_first;
      int          listed_second;
      int          matched_first;
      int          matched_second;
      int          fit_first;
      bit          fit_in_first;
      int          fit_low;
      int          fit_high;
      int          best;
      int          best_first;
      int          best_second;
      logic [72:0] best_got;
      logic [72:0] best_want;
      if (!pair_channel[c]) begin
        continue;
      end
      plain.delete();
      same_of.delete();
      for (int f = 0; f < frame_count[slot]; f++) begin
        if (int'(beat_line(slot, f, 0)[44:40]) == c) begin
          plain.push_back(f);
        end
      end
      if (live_last[c] < 0 || chain_last[c] < 0) begin
        fail($sformatf("channel %0d: its chained writes were never both answered", c));
        continue;
      end
      lowest_first   = live_first[c] - 16;
      highest_first  = live_last[c];
      lowest_second  = chain_first[c] - 16;
      highest_second = chain_last[c];
      listed_first   = -1;
      listed_second  = -1;
      matched_first  = -1;
      matched_second = -1;
      fit_first      = -1;
      fit_in_first   = 1'b0;
      fit_low        = -1;
      fit_high       = -1;
      best           = -1;
      best_first     = -1;
      best_second    = -1;
      best_got       = '0;
      best_want      = '0;
      for (int i = 0; i < restart_count[slot]; i++) begin
        logic [95:0] line;
        int          first;
        int          low;
        int          high;
        int          outcome;
        bit          in_first;
        bit          in_both;
        line = restart_memory[slot * RestartDepth + i];
        if (line[95:92] != 4'd4 || int'({line[89:88], line[82:80]}) != c) begin
          continue;
        end
        first   = int'(line[79:56]);
        low     = int'(line[55:40]);
        high    = int'(line[39:24]);
        outcome = int'(line[23:0]);
        if (first > listed_first) begin
          listed_first = first;
        end
        if (high > listed_second) begin
          listed_second = high;
        end
        if (low < lowest_second) begin
          low = lowest_second;
        end
        in_first = first >= lowest_first && first <= highest_first;
        in_both   = in_first && low <= high && low <= highest_second;
        if (!same_of.exists(outcome)) begin
          same_of[outcome] = restart_match(slot, c, plain, outcome);
          if (same_of[outcome] == restart_beats.size() && same_of[outcome] == open_beats[c].size()) begin
            same_of[outcome] = -1;
          end
        end
        if (same_of[outcome] >= 0) begin
          if (in_both && same_of[outcome] > best) begin
            best        = restart_match(slot, c, plain, outcome);
            best_first  = first;
            best_second = low;
            best_got    = best < open_beats[c].size() ? open_beats[c][best] : '0;
            best_want   = best < restart_beats.size() ? restart_beats[best] : '0;
          end
          continue;
        end
        if (in_both && matched_first < 0) begin
          matched_first  = first;
          matched_second = low;
        end else if (!in_both && (fit_first < 0 || (in_first && !fit_in_first)
                                 || (in_first == fit_in_first && int'(line[55:40]) < fit_low))) begin
          fit_first    = first;
          fit_in_first = in_first;
          fit_low      = int'(line[55:40]);
          fit_high     = high;
        end
      end

      if (listed_first < highest_first || listed_second < highest_second) begin
        fail($sformatf("channel %0d: the chained writes were answered at records %0d and %0d, past the last restart points listed (%0d and %0d)",
                       c, highest_first, highest_second, listed_first, listed_second));
      end else if (matched_first < 0) begin
        fail($sformatf("channel %0d: %0d beats fit no pair of restarts, the first before records %0d to %0d and the second before records %0d to %0d (writes issued at records %0d and %0d, answered at %0d and %0d)",
                       c, open_beats[c].size(), lowest_first, highest_first, lowest_second,
                       highest_second, live_first[c], chain_first[c], live_last[c], chain_last[c]));
        if (fit_first >= 0) begin
          fail($sformatf("channel %0d: they are the frames of a first restart before record %0d and a second before records %0d to %0d",
                         c, fit_first, fit_low, fit_high));
        end else if (best_first >= 0) begin
          fail($sformatf("channel %0d: the nearest pair inside the windows, restarts before records %0d and %0d, differs at beat %0d: got %s, expected %s",
                         c, best_first, best_second, best, beat_text(best_got), beat_text(best_want)));
        end
      end else begin
        note($sformatf("channel %0d: frames of restarts before records %0d and %0d (writes issued at records %0d and %0d, answered at %0d and %0d)",
                       c, matched_first, matched_second, live_first[c], chain_first[c],
                       live_last[c], chain_last[c]));
      end
    end
  endfunction

  function automatic entry_t plain_entry(int slot, int frame);
    entry_t entry;
    entry           = '0;
    entry.slot      = 2'(slot);
    entry.frame     = 20'(frame);
    entry.offset    = phase_offset;
    return entry;
  endfunction

  task automatic wait_frames(int idle_limit);
    while (exact_pending > 0 || in_frame) begin
      if (core_count - last_frame_core > idle_limit) begin
        fail($sformatf("%0d expected frames did not arrive", exact_pending));
        report_missing();
        finish_bench();
      end
      @(cycle_done);
    end
  endtask

  // no beat and no trigger pulse in a quiet stretch
  task automatic check_quiet(int cycles);
    expect_quiet = 1'b1;
    wait_cores(cycles);
    expect_quiet = 1'b0;
  endtask

  // The counter reads take longer than the quiet stretch, so they run inside it
  task automatic check_counters_quiet(int cycles);
    longint start;
    start        = core_count;
    expect_quiet = 1'b1;
    check_counters();
    while (core_count - start < cycles) begin
      @(cycle_done);
    end
    expect_quiet = 1'b0;
  endtask

  // wait until nothing has come out for a while
  task automatic wait_settled(int cycles);
    longint quiet_since;
    longint start;
    quiet_since = core_count;
    start       = core_count;
    while (core_count - quiet_since < cycles) begin
      if (core_count - start > 40000) begin
        fail(in_frame ? "a frame on m_res was never completed" : "m_res never fell silent");
        finish_bench();
      end
      @(cycle_done);
      if (res_valid_s || in_frame) begin
        quiet_since = core_count;
      end
    end
  endtask

  task automatic check_counters();
    longint errors;
    queue_expect(12'h008, 32'h0, 32'h0001_03ff);
    queue_expect(12'h00c, 32'(frames_total), 32'hffff_ffff);
    queue_expect(12'h010, 32'(frames_hit), 32'hffff_ffff);
    for (int p = 0; p < 4; p++) begin
      queue_expect(12'(12'h884 + 12'h200 * p), 32'(accepted_total[p]), 32'hffff_ffff);
      for (int c = 0; c < 8; c++) begin
        queue_expect(12'(12'h80c + 12'h200 * p + 16 * c),
                     {16'(channel_errors[8 * p + c]), 16'(channel_frames[8 * p + c])}, 32'hffff_ffff);
      end
    end
    wait_queued();
  endtask

  function automatic void check_trigger_totals(bit exact);
    for (int k = 0; k < 4; k++) begin
      if (exact && pulses[k] != received_hits[k]) begin
        fail($sformatf("trigger[%0d] pulsed %0d times for %0d frames with hit %0d", k, pulses[k],
                       received_hits[k], k));
      end
      if (!exact && (pulses[k] < received_hits[k]
                     || pulses[k] > received_hits[k] + lossy_enqueued - lossy_received)) begin
        fail($sformatf("trigger[%0d] pulsed %0d times for %0d frames with hit %0d and %0d lost", k,
                       pulses[k], received_hits[k], k, lossy_enqueued - lossy_received));
      end
    end
  endfunction

  // addresses that hold no register, and every writable register
  task automatic check_register_map(bit full);
    logic [11:0] holes [$];
    holes.push_back(12'h018);
    holes.push_back(12'h01c);
    holes.push_back(12'h0fc);
    holes.push_back(12'h110);
    holes.push_back(12'h114);
    holes.push_back(12'h118);
    holes.push_back(12'h11c);
    holes.push_back(12'h2fc);
    holes.push_back(12'h300);
    holes.push_back(12'h404);
    holes.push_back(12'h7fc);
    if (predicates < 16) begin
      holes.push_back(12'(12'h100 + 32 * predicates));
      holes.push_back(12'(12'h108 + 32 * predicates));
    end
    for (int p = 0; p < 4; p++) begin
      holes.push_back(12'(12'h888 + 12'h200 * p));
      holes.push_back(12'(12'h9fc + 12'h200 * p));
    end
    foreach (holes[i]) begin
      queue_expect(holes[i], 32'h0, 32'hffff_ffff);
    end
    wait_queued();
    if (!full) begin
      return;
    end

    foreach (holes[i]) begin
      queue_write(holes[i], 32'hffff_ffff);
      queue_expect(holes[i], 32'h0, 32'hffff_ffff);
    end
    wait_queued();

    // every writable bit reads back, every other bit reads zero
    for (int w = 0; w < 1024; w++) begin
      if (writable_bits(12'(w * 4)) != 0) begin
        queue_write(12'(w * 4), w % 2 == 0 ? 32'hffff_ffff : 32'(w * 32'h0101_0101) ^ 32'h5a3c_96e1);
      end
    end
    wait_queued();
    for (int w = 0; w < 1024; w++) begin
      if (writable_bits(12'(w * 4)) != 0) begin
        queue_check(12'(w * 4));
      end
    end
    wait_queued();
    axil_write_read(12'h100, 32'h1234_5678);
    axil_write_read(12'h800, 32'h0002_a5a5);
  endtask

  // Every case of a rate window stays inside the record-rate bound, so a refused record
  // in the window fails; the figure is the lowest pod over all windows of the run.
  int rate_lowest = -1;

  function automatic void print_rate();
    longint lowest;
    longint length;
    lowest = Unbounded;
    length = window_end - window_start;
    for (int p = 0; p < 4; p++) begin
      if (window_offered[p] != length) begin
        fail($sformatf("pod %0d was offered a record in %0d of %0d window cycles", p,
                       window_offered[p], length));
      end
      if (window_accepted[p] < length) begin
        fail($sformatf("pod %0d took %0d records in %0d window cycles, with one offered in each",
                       p, window_accepted[p], length));
      end
      if (window_accepted[p] < lowest) begin
        lowest = window_accepted[p];
      end
    end
    note($sformatf("window accepted %0d %0d %0d %0d of %0d", window_accepted[0], window_accepted[1],
                   window_accepted[2], window_accepted[3], length));
    if (rate_lowest < 0 || int'(lowest * 100 / length) < rate_lowest) begin
      rate_lowest = int'(lowest * 100 / length);
    end
  endfunction

  // TESTS
  // POD_CONTROL of every pod must hold the given timebase guard
  task automatic check_guard(int value);
    for (int p = 0; p < 4; p++) begin
      if (guard[p] != value) begin
        fail($sformatf("pod %0d ran with a timebase guard of %0d, not %0d", p, guard[p], value));
      end
      queue_expect(12'(12'h880 + 12'h200 * p), 32'(value), 32'h0000_ffff);
    end
    wait_queued();
  endtask

  task automatic run_case(string name, bit full_map);
    power_on_reset();
    load_case(0, name);
    read_parameters();
    check_register_map(full_map);
    apply_config(0, axil_random, 1'b0);
    clear_trigger_counts();
    if (measure_rate) begin
      int shortest;
      shortest = Unbounded;
      for (int p = 0; p < 4; p++) begin
        if (record_count[0][p] < shortest) begin
          shortest = record_count[0][p];
        end
        window_accepted[p] = 0;
        window_offered[p]  = 0;
      end
      window_start = core_count + 2000;
      window_end   = core_count + shortest - 400;
    end
    start_phase(0, 40'h0, 1'b0, 1'b0);
    wait_streams(60000);
    wait_frames(12000);
    stop_streams();
    check_counters_quiet(300);
    check_trigger_totals(1'b1);
    if (measure_rate && core_count < window_end) begin
      fail("workload ended before the rate window closed");
    end
    if (measure_latency && latency_frames == 0) begin
      fail("no frame latency measured");
    end
  endtask

  // A second case in the same run once the first has drained, with the registers that it
  // writes before traffic and a rate window over its shortest stream. The counters were
  // read after the first case, so only quiet is checked here.
  task automatic run_next_phase(string name);
    logic [39:0] offset;
    int          shortest;
    bit          any_open;
    load_case(1, name);
    apply_config(1, 1'b0, 1'b0);
    clear_trigger_counts();

    // The timebases have run on at 16 units a cycle since the last time mark, so the new
    // records are stamped past where they can have reached.
    offset = (last_timestamp + 40'(16 * (core_count - last_stamp_core)) + 40'h1_0000) & ~40'hffff;
    if (measure_rate) begin
      shortest = Unbounded;
      for (int p = 0; p < 4; p++) begin
        if (record_count[1][p] < shortest) begin
          shortest = record_count[1][p];
        end
        window_accepted[p] = 0;
        window_offered[p]  = 0;
      end
      window_start = core_count + 200;
      window_end   = core_count + shortest - 200;
    end
    start_phase(1, offset, 1'b0, 1'b0);
    wait_streams(60000);
    wait_frames(12000);
    any_open = 1'b0;
    for (int c = 0; c < 32; c++) begin
      any_open |= open_channel[c];
    end
    if (any_open) begin
      wait_settled(300);
      judge_open_channels(1);
      judge_pair_channels(1);
    end
    stop_streams();
    check_quiet(300);
    check_trigger_totals(1'b1);
    if (measure_rate && core_count < window_end) begin
      fail($sformatf("%s ended before the rate window closed", name));
    end
  endtask

  // a pod with records left that it does not take, or a pod with none left
  function automatic bit every_pod_stalled();
    bit waiting;
    waiting = 1'b0;
    for (int p = 0; p < 4; p++) begin
      if (next_index[p] < record_count[phase_slot][p] || rec_valid[p]) begin
        if (rec_ready_s[p]) begin
          return 1'b0;
        end
        waiting = 1'b1;
      end
    end
    return waiting;
  endfunction

  // backpressure: stall m_res until every pod has stopped taking records
  task automatic run_backpressure(string name, int rounds, bit must_fill);
    power_on_reset();
    load_case(0, name);
    read_parameters();
    apply_config(0, 1'b0, 1'b0);
    clear_trigger_counts();
    start_phase(0, 40'h0, 1'b0, 1'b0);
    for (int round = 0; round < rounds; round++) begin
      longint closed_since;
      longint start;
      ready_mode   = 3;
      ready_hold   = Unbounded;
      start        = core_count;
      closed_since = core_count;
      while (core_count - closed_since < 200 && core_count - start < 60000 && !streams_done()) begin
        @(cycle_done);
        if (!every_pod_stalled()) begin
          closed_since = core_count;
        end
      end
      if (core_count - closed_since >= 200) begin
        logic [31:0] status;
        axil_read(12'h008, status);
        note($sformatf("round %0d: every pod held s_rec_tready low, m_res stalled %0d cycles, STATUS %08h",
                       round, core_count - start, status));
        if (status[16] && status[9:0] == 0) begin
          fail("STATUS reports a full result FIFO holding no beat");
        end
      end else if (must_fill) begin
        fail($sformatf("round %0d: s_rec_tready never stayed low on every pod while m_res was stalled",
                       round));
      end else begin
        note($sformatf("round %0d: traffic ran out before every pod stopped taking records", round));
      end
      ready_hold = 0;
      ready_mode = 1;
      wait_cores(1500);
    end
    wait_streams(60000);
    wait_frames(12000);
    stop_streams();
    check_counters_quiet(300);
    check_trigger_totals(1'b1);
  endtask

  // RESET SEQUENCES
  function automatic logic [39:0] fresh_offset();
    return (last_timestamp + 40'h1_0000) & ~40'hffff;
  endfunction

  // write and read offered at once, outside the clk_cfg edge flow, so that they wait at a closed port
  function automatic void offer_write_read(logic [11:0] address, logic [31:0] data);
    access_t next;
    next              = write_access(address, data);
    next.do_read      = 1'b1;
    next.read_address = address;
    next.check        = 1'b1;
    next.mask         = 32'hffff_ffff;
    next.expected     = data & writable_bits(address);
    access_issued     = access_finished + 1;
    begin_access(next);
  endfunction

  // reset mask bits: 0 rst_n, 1 rst_bit_n, 2 rst_core_n, 3 rst_cfg_n
  task automatic reset_instance(logic [3:0] mask, int length, int align);
    logic [39:0] offset_a;
    logic [39:0] offset_b;
    bit          records_reset;
    bit          config_reset;
    longint      fall;
    longint      start;
    int          half;
    string       label;

    label         = $sformatf("reset %b for %0d clk_bit cycles at phase %0d", mask, length, align);
    records_reset = mask[ResetBlock] || mask[ResetBit] || mask[ResetCore];
    config_reset  = mask[ResetBlock] || mask[ResetCfg];
    note(label);

    // traffic A, back to back
    offset_a   = fresh_offset();
    honor_gaps = 1'b0;
    apply_config(0, 1'b0, 1'b0);
    start_phase(0, offset_a, 1'b1, config_reset);
    half  = record_count[0][0] / 2;
    start = core_count;
    while (next_index[0] < half && core_count - start < 100000) begin
      @(cycle_done);
    end
    if (config_reset) begin
      void'(push_access(read_access(12'h000, IdValue, 32'hffff_ffff)));
      wait_bits(2);
    end else begin
      wait_axil_idle();
    end
    while ((bit_count - last_cfg_bit) % 4 != align) begin
      @(cycle_done);
    end

    drive_resets(mask);
    fall = bit_count;
    if (config_reset) begin
      clear_shadow(!mask[ResetBlock]);
    end
    wait_bits(16);
    if (records_reset) begin
      stop_streams();
    end
    if (mask[ResetBlock] || mask[ResetCore]) begin
      in_frame       = 1'b0;
      open_frame     = 1'b0;
      header_counted = 1'b0;
      result_hold    = 1'b0;
    end
    wait_bits(4);

    // accesses waiting at the closed ports
    offset_b = fresh_offset();
    if (records_reset) begin
      for (int p = 0; p < 4; p++) begin
        rec_data[p]     = {24'h0, offset_b};
        rec_valid[p]    = 1'b1;
        mark_pending[p] = 1'b1;
      end
    end
    if (config_reset) begin
      abandon_accesses();
      offer_write_read(12'h880, 32'h0000_0c35);
    end
    while (bit_count < fall + length) begin
      @(cycle_done);
    end
    drive_resets(4'h0);
    if (!config_reset) begin
      wait_axil_idle();
      offer_write_read(12'h880, 32'h0000_0c35);
    end
    if (mask[ResetBlock]) begin
      for (int p = 0; p < 4; p++) begin
        accepted_total[p] = 0;
      end
      clear_result_counts();
    end

    start = core_count;
    while ((mark_pending != 0 || access_busy) && bit_count - fall - length < 2000) begin
      @(cycle_done);
    end
    if (mark_pending != 0) begin
      fail($sformatf("%s: time mark not taken after release (s_rec_tready %b)", label, rec_ready_s));
      finish_bench();
    end
    if (access_busy) begin
      fail($sformatf("%s: AXI4-Lite access not completed after release", label));
      finish_bench();
    end
    if (access_dropped) begin
      fail($sformatf("%s: AXI4-Lite access dropped after release", label));
    end

    note("ports open again");

    // remaining traffic A when only the register side was reset
    if (!records_reset) begin
      wait_streams(60000);
    end
    stop_streams();
    wait_settled(200);
    drop_lossy_entries();

    // traffic B, exact
    if (!records_reset) begin
      offset_b = fresh_offset();
    end
    note("traffic B");
    honor_gaps = 1'b1;
    // Only rst_n clears the pod registers, so after the other resets the channels run on
    // the settings they kept, with no write to restart them.
    apply_config(1, 1'b0, 1'b1);
    start_phase(1, offset_b, 1'b0, 1'b0);
    wait_streams(60000);
    wait_frames(12000);
    stop_streams();
    if (mask[ResetBlock]) begin
      check_counters_quiet(300);
    end else begin
      check_quiet(300);
    end
  endtask

  task automatic run_resets(string which);
    power_on_reset();
    load_case(0, "reset_a");
    load_case(1, "reset_b");
    read_parameters();
    clear_trigger_counts();
    case (which)
      "reset_single": begin
        reset_instance(4'b0010, 96, 0);
        reset_instance(4'b0100, 96, 1);
        reset_instance(4'b1000, 96, 2);
        reset_instance(4'b0001, 96, 3);
      end
      default: begin
        reset_instance(4'b0001, 64, 0);
        reset_instance(4'b0010, 64, 1);
        reset_instance(4'b0100, 64, 2);
        reset_instance(4'b1000, 64, 3);
        reset_instance(4'b1111, 64, 1);
      end
    endcase
    check_trigger_totals(1'b0);
  endtask

  // TEST MODE
  function automatic logic [144:0] output_snapshot();
    return {rec_ready, res_data, res_user, res_last, res_valid, trigger, awready, wready, bresp,
            bvalid, arready, rdata, rresp, rvalid, core_phase, cfg_phase, scan_out};
  endfunction

  // With test_mode high the reset synchronizers hold their outputs inactive, so rst_n must
  // move no output. The clocks stop with clk_core and clk_cfg just risen and the ports idle
  // and open, where a reset would lower core_phase, cfg_phase and s_rec_tready.
  task automatic check_test_mode();
    logic [144:0] frozen;
    logic [5:0]   phases_ready;
    wait_axil_idle();
    do begin
      @(cycle_done);
    end while (!(core_phase && cfg_phase && rec_ready == 4'hf));
    clock_held = 1'b1;
    #(period_ns * 2);
    frozen       = output_snapshot();
    phases_ready = {core_phase, cfg_phase, rec_ready};

    test_mode = 1'b1;
    #(period_ns * 4);
    if (output_snapshot() != frozen) begin
      fail("an output moved when test_mode rose with the clocks stopped");
    end
    rst_n = 1'b0;
    #(period_ns * 20);
    if (output_snapshot() != frozen) begin
      fail($sformatf("rst_n acted in test mode: core_phase %0b cfg_phase %0b s_rec_tready %b, before %0b %0b %b",
                     core_phase, cfg_phase, rec_ready, phases_ready[5], phases_ready[4], phases_ready[3:0]));
    end
    if (scan_out != 0) begin
      fail($sformatf("scan_out %05h in test mode with scan_en low", scan_out));
    end
    rst_n = 1'b1;
    #(period_ns * 4);
    if (output_snapshot() != frozen) begin
      fail("an output moved when rst_n rose in test mode");
    end

    // leave test mode under a block reset, then restart
    drive_resets(4'hf);
    #(period_ns * 2);
    test_mode  = 1'b0;
    clock_held = 1'b0;
    power_on_reset();
    read_parameters();
    note("test mode left under reset, ID read back");
  endtask

  // LANE SETTINGS
  // A lane's settings inputs may change only on the clk_bit edge that ends a cycle with
  // its settings_take asserted, and its restart must follow in the cycle after that edge.
  // Bit recovery before the settings copies has no settings_take, and the build leaves
  // the check out then.
`ifdef LANE_SETTINGS_TAKE
`define LANE_SETTINGS_CHECK(POD, RECOVERY) \
  for (genvar c = 0; c < 8; c++) begin : g_lane_settings_``POD \
    logic [37:0] settings; \
    logic [37:0] settings_last; \
    logic        take_last    = 1'b0; \
    logic        valid_last   = 1'b0; \
    assign settings = {RECOVERY.g_lane[c].u_lane.protocol_flags, RECOVERY.g_lane[c].u_lane.invert, \
                       RECOVERY.g_lane[c].u_lane.clock_invert, RECOVERY.g_lane[c].u_lane.clock_channel, \
                       RECOVERY.g_lane[c].u_lane.select_channel, RECOVERY.g_lane[c].u_lane.spi_rising, \
                       RECOVERY.g_lane[c].u_lane.uart_length, RECOVERY.g_lane[c].u_lane.unit_setting, \
                       RECOVERY.g_lane[c].u_lane.tracking}; \
    always @(posedge RECOVERY.clk_bit) begin \
      if (!RECOVERY.bit_rst_n || RECOVERY.scan_en) begin \
        valid_last = 1'b0; \
      end else begin \
        if (valid_last && settings != settings_last) begin \
          lane_changes++; \
          if (!take_last) begin \
            fail($sformatf("pod %0d lane %0d: settings inputs changed from %010h to %010h on a clk_bit edge without settings_take", \
                           POD, c, settings_last, settings)); \
          end \
        end \
        if (valid_last && take_last) begin \
          lane_takes++; \
          if (!RECOVERY.restart_slot_q[c]) begin \
            fail($sformatf("pod %0d lane %0d: restart_slot_q low in the cycle after settings_take", POD, c)); \
          end \
        end \
        valid_last = 1'b1; \
      end \
      settings_last = settings; \
      take_last     = RECOVERY.settings_take[c]; \
    end \
  end

  `LANE_SETTINGS_CHECK(0, dut.u_pod0.u_bit_recovery)
  `LANE_SETTINGS_CHECK(1, dut.u_pod1.u_bit_recovery)
  `LANE_SETTINGS_CHECK(2, dut.u_pod2.u_bit_recovery)
  `LANE_SETTINGS_CHECK(3, dut.u_pod3.u_bit_recovery)
`undef LANE_SETTINGS_CHECK
`endif

  // MAIN
  initial begin
    void'($value$plusargs("case_dir=%s", case_dir));
    void'($value$plusargs("error_limit=%d", error_limit));
    void'($value$plusargs("period_ns=%f", period_ns));
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "protocols";
    end
    honor_gaps      = 1'b1;
    ready_mode      = 0;
    axil_random     = 1'b0;
    readback_live   = 1'b0;
    measure_rate    = 1'b0;
    measure_latency = 1'b0;
    $display("bench: test %s, clk_bit period %0.3f ns", test_name, period_ns);

    case (test_name)
      "protocols": begin
        ready_mode  = 1;
        axil_random = 1'b1;
        run_case("protocols", 1'b0);
      end
      "workload": begin
        honor_gaps   = 1'b0;
        measure_rate = 1'b1;
        run_case("workload", 1'b0);
        run_next_phase("workload_b");
      end
      "latency": begin
        measure_latency = 1'b1;
        run_case("latency", 1'b0);
      end
      "frameheavy": begin
        honor_gaps = 1'b0;
        run_case("frameheavy", 1'b0);
      end
      "heavy_bits": begin
        honor_gaps = 1'b0;
        ready_mode = 1;
        run_case("heavy_bits", 1'b0);
      end
      "backpressure": begin
        honor_gaps  = 1'b0;
        axil_random = 1'b1;
        run_backpressure("frameheavy", 1, 1'b1);
      end
      "config_live": begin
        ready_mode    = 1;
        axil_random   = 1'b1;
        readback_live = 1'b1;
        run_case("config_live", 1'b1);
        ready_mode = 0;
        run_next_phase("config_live_b");
        // Random strobes would leave a changed setting half written.
        axil_random = 1'b0;
        run_next_phase("config_live_c");
        run_next_phase("config_live_d");
      end
      "corners": begin
        run_case("corners", 1'b0);
        check_test_mode();
      end
      "timebase_guard": begin
        run_case("timebase_guard", 1'b0);
        check_guard(64);
        run_next_phase("deadlines");
      end
      "reset_single", "reset_length": begin
        ready_mode = 1;
        run_resets(test_name);
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase
    finish_bench();
  end

endmodule
