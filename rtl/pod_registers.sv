// Channel and pod registers behind the four-phase configuration bus.
module pod_registers (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             cfg_rst_n,
  input  logic             scan_en,
  input  logic             cfg_req,
  input  logic             cfg_write,
  input  logic [6:0]       cfg_addr,
  input  logic [31:0]      cfg_wdata,
  output logic             cfg_ack,
  output logic [31:0]      cfg_rdata,
  input  logic [7:0]       frame_ended,
  input  logic [7:0]       frame_errored,
  input  logic             record_accepted,
  output logic [7:0][17:0] ch_control,
  output logic [7:0][19:0] ch_unit,
  output logic [7:0][23:0] ch_idle,
  output logic [15:0]      timebase_guard,
  output logic [7:0]       ch_restart
);

  localparam logic [6:0] POD_CONTROL_WORD = 7'd32;
  localparam logic [6:0] POD_STATUS_WORD  = 7'd33;

  // BUS HANDSHAKE
  // The address is registered first, so the read multiplexer starts from a flop
  // rather than from the port. The access follows in the next cycle, with cfg_wdata
  // still steady because cfg_req is held until cfg_ack rises.
  logic       ack_q;
  logic       access_q;
  logic       write_q;
  logic [6:0] addr_q;
  logic       write_access;

  always_ff @(posedge clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      ack_q    <= 1'b0;
      access_q <= 1'b0;
      write_q  <= 1'b0;
      addr_q   <= 7'd0;
    end else begin
      ack_q    <= access_q | (ack_q & cfg_req);
      access_q <= cfg_req & ~ack_q & ~access_q;
      write_q  <= cfg_write;
      addr_q   <= cfg_addr;
    end
  end

  assign cfg_ack      = ack_q;
  assign write_access = access_q & write_q;

  // ADDRESS DECODE
  logic       channel_word;
  logic [2:0] channel;
  logic [7:0] control_write;
  logic [7:0] unit_write;
  logic [7:0] idle_write;
  logic       guard_write;

  assign channel_word = (addr_q[6:5] == 2'b00);
  assign channel      = addr_q[4:2];
  assign guard_write  = write_access & (addr_q == POD_CONTROL_WORD);

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      control_write[c] = write_access & channel_word & (channel == c[2:0]) & (addr_q[1:0] == 2'd0);
      unit_write[c]    = write_access & channel_word & (channel == c[2:0]) & (addr_q[1:0] == 2'd1);
      idle_write[c]    = write_access & channel_word & (channel == c[2:0]) & (addr_q[1:0] == 2'd2);
    end
  end

  // CHANNEL SETTINGS
  for (genvar c = 0; c < 8; c++) begin : g_channel
    logic        control_clk;
    logic        unit_clk;
    logic        idle_clk;
    logic [17:0] control_q;
    logic [19:0] unit_q;
    logic [23:0] idle_q;

    clock_gate u_control_gate (
      .clk         (clk),
      .enable      (control_write[c]),
      .test_enable (scan_en),
      .gated_clk   (control_clk)
    );

    clock_gate u_unit_gate (
      .clk         (clk),
      .enable      (unit_write[c]),
      .test_enable (scan_en),
      .gated_clk   (unit_clk)
    );

    clock_gate u_idle_gate (
      .clk         (clk),
      .enable      (idle_write[c]),
      .test_enable (scan_en),
      .gated_clk   (idle_clk)
    );

    always_ff @(posedge control_clk or negedge cfg_rst_n) begin
      if (!cfg_rst_n) begin
        control_q <= '0;
      end else begin
        control_q <= cfg_wdata[17:0];
      end
    end

    always_ff @(posedge unit_clk or negedge cfg_rst_n) begin
      if (!cfg_rst_n) begin
        unit_q <= '0;
      end else begin
        unit_q <= cfg_wdata[19:0];
      end
    end

    always_ff @(posedge idle_clk or negedge cfg_rst_n) begin
      if (!cfg_rst_n) begin
        idle_q <= '0;
      end else begin
        idle_q <= cfg_wdata[23:0];
      end
    end

    assign ch_control[c] = control_q;
    assign ch_unit[c]    = unit_q;
    assign ch_idle[c]    = idle_q;
  end

  // POD SETTINGS
  logic guard_clk;

  clock_gate u_guard_gate (
    .clk         (clk),
    .enable      (guard_write),
    .test_enable (scan_en),
    .gated_clk   (guard_clk)
  );

  always_ff @(posedge guard_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      timebase_guard <= '0;
    end else begin
      timebase_guard <= cfg_wdata[15:0];
    end
  end

  // CHANNEL RESTART
  // The pulse comes in the cycle after the one in which the new setting is first in
  // the register.
  logic [7:0] restart_pending_q;
  logic [7:0] restart_q;

  always_ff @(posedge clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      restart_pending_q <= '0;
      restart_q         <= '0;
    end else begin
      restart_pending_q <= control_write | unit_write | idle_write;
      restart_q         <= restart_pending_q;
    end
  end

  assign ch_restart = restart_q;

  // STATUS COUNTERS
  logic [7:0][15:0] ended_count;
  logic [7:0][15:0] errored_count;
  logic [31:0]      record_count_q;

  for (genvar c = 0; c < 8; c++) begin : g_status
    logic        ended_clk;
    logic        errored_clk;
    logic [15:0] ended_q;
    logic [15:0] errored_q;

    clock_gate u_ended_gate (
      .clk         (clk),
      .enable      (frame_ended[c]),
      .test_enable (scan_en),
      .gated_clk   (ended_clk)
    );

    clock_gate u_errored_gate (
      .clk         (clk),
      .enable      (frame_errored[c]),
      .test_enable (scan_en),
      .gated_clk   (errored_clk)
    );

    always_ff @(posedge ended_clk or negedge rst_n) begin
      if (!rst_n) begin
        ended_q <= '0;
      end else begin
        ended_q <= ended_q + 16'd1;
      end
    end

    always_ff @(posedge errored_clk or negedge rst_n) begin
      if (!rst_n) begin
        errored_q <= '0;
      end else begin
        errored_q <= errored_q + 16'd1;
      end
    end

    assign ended_count[c]   = ended_q;
    assign errored_count[c] = errored_q;
  end

  logic record_clk;

  clock_gate u_record_gate (
    .clk         (clk),
    .enable      (record_accepted),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      record_count_q <= '0;
    end else begin
      record_count_q <= record_count_q + 32'd1;
    end
  end

  // READ DATA
  logic [31:0] read_word;
  logic [31:0] read_next;
  logic        read_clk;

  always_comb begin
    read_word = '0;
    if (channel_word) begin
      case (addr_q[1:0])
        2'd0:    read_word = {14'd0, ch_control[channel]};
        2'd1:    read_word = {12'd0, ch_unit[channel]};
        2'd2:    read_word = {8'd0, ch_idle[channel]};
        default: read_word = {errored_count[channel], ended_count[channel]};
      endcase
    end else if (addr_q == POD_CONTROL_WORD) begin
      read_word = {16'd0, timebase_guard};
    end else if (addr_q == POD_STATUS_WORD) begin
      read_word = record_count_q;
    end
  end

  assign read_next = write_q ? 32'd0 : read_word;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (access_q),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      cfg_rdata <= '0;
    end else begin
      cfg_rdata <= read_next;
    end
  end

endmodule
