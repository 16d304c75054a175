// AXI4-Lite register slave with the predicate registers and the pod windows.
module axil_registers #(
  parameter int PREDICATES = 12
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        port_open,

  input  logic [11:0]                 s_axil_awaddr,
  input  logic                        s_axil_awvalid,
  output logic                        s_axil_awready,
  input  logic [31:0]                 s_axil_wdata,
  input  logic [3:0]                  s_axil_wstrb,
  input  logic                        s_axil_wvalid,
  output logic                        s_axil_wready,
  output logic [1:0]                  s_axil_bresp,
  output logic                        s_axil_bvalid,
  input  logic                        s_axil_bready,
  input  logic [11:0]                 s_axil_araddr,
  input  logic                        s_axil_arvalid,
  output logic                        s_axil_arready,
  output logic [31:0]                 s_axil_rdata,
  output logic [1:0]                  s_axil_rresp,
  output logic                        s_axil_rvalid,
  input  logic                        s_axil_rready,

  input  logic [31:0]                 frame_count,
  input  logic [31:0]                 hit_count,
  input  logic [9:0]                  occupancy,
  input  logic                        full,

  output logic                        match_enable,
  output logic [PREDICATES-1:0]       pred_enable,
  output logic [PREDICATES-1:0][3:0]  pred_offset,
  output logic [PREDICATES-1:0][1:0]  pred_line,
  output logic [PREDICATES-1:0][3:0]  pred_protocols,
  output logic [PREDICATES-1:0][31:0] pred_value,
  output logic [PREDICATES-1:0][31:0] pred_mask,
  output logic [PREDICATES-1:0][31:0] pred_channels,

  output logic [3:0]                  cfg_req,
  output logic                        cfg_write,
  output logic [6:0]                  cfg_addr,
  output logic [31:0]                 cfg_wdata,
  input  logic [3:0]                  cfg_ack,
  input  logic [31:0]                 cfg_rdata [4]
);

  localparam logic [31:0] IDENTITY = 32'h4450_4531;

  typedef enum logic [2:0] {
    IDLE,
    LOCAL,
    POD_WAIT,
    POD_REQUEST,
    RESPOND
  } state_t;

  // ACCEPTANCE

  // A write offered together with a read is taken first
  state_t      state_q;
  logic        take_write;
  logic        take_read;
  logic        write_q;
  logic [9:0]  addr_q;     // word address
  logic [31:0] wdata_q;
  logic        wdata_clk;

  assign take_write = (state_q == IDLE) & port_open & s_axil_awvalid & s_axil_wvalid;
  assign take_read  = (state_q == IDLE) & port_open & s_axil_arvalid & ~(s_axil_awvalid & s_axil_wvalid);

  assign s_axil_awready = take_write;
  assign s_axil_wready  = take_write;
  assign s_axil_arready = take_read;

  clock_gate u_wdata_gate (
    .clk         (clk),
    .enable      (take_write),
    .test_enable (scan_en),
    .gated_clk   (wdata_clk)
  );

  always_ff @(posedge wdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      wdata_q <= '0;
    end else begin
      wdata_q <= s_axil_wdata;
    end
  end

  // ADDRESS DECODE

  logic [1:0] pod;
  logic       predicate_access;
  logic [3:0] predicate;
  logic [1:0] field;

  assign pod              = addr_q[8:7];
  assign predicate        = {addr_q[7], addr_q[5:3]};
  assign field            = addr_q[1:0];
  assign predicate_access = (addr_q[9:8] == 2'b00) & (addr_q[7:6] != 2'b00) & (addr_q[7:6] != 2'b11) & ~addr_q[2] & (32'(predicate) < PREDICATES);

  // CONTROL

  logic       local_write;
  logic       control_q;

  assign local_write = (state_q == LOCAL) & write_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_q <= 1'b0;
    end else if (local_write & (addr_q == 10'h001)) begin
      control_q <= wdata_q[0];
    end
  end

  // PREDICATE REGISTERS

  logic [31:0] values   [PREDICATES];
  logic [31:0] masks    [PREDICATES];
  logic [10:0] settings [PREDICATES];  // protocols, line, offset, enable
  logic [31:0] channels [PREDICATES];

  for (genvar p = 0; p < PREDICATES; p++) begin : g_predicate
    logic [31:0] value_q;
    logic [31:0] mask_q;
    logic [10:0] settings_q;
    logic [31:0] channels_q;
    logic        selected;
    logic value_clk;
    logic mask_clk;
    logic channels_clk;

    assign selected = local_write & predicate_access & (predicate == 4'(p));

    clock_gate u_value_gate (
      .clk         (clk),
      .enable      (selected & (field == 2'd0)),
      .test_enable (scan_en),
      .gated_clk   (value_clk)
    );

    clock_gate u_mask_gate (
      .clk         (clk),
      .enable      (selected & (field == 2'd1)),
      .test_enable (scan_en),
      .gated_clk   (mask_clk)
    );

    clock_gate u_channels_gate (
      .clk         (clk),
      .enable      (selected & (field == 2'd3)),
      .test_enable (scan_en),
      .gated_clk   (channels_clk)
    );

    always_ff @(posedge value_clk or negedge rst_n) begin
      if (!rst_n) begin
        value_q <= '0;
      end else begin
        value_q <= wdata_q;
      end
    end

    always_ff @(posedge mask_clk or negedge rst_n) begin
      if (!rst_n) begin
        mask_q <= '0;
      end else begin
        mask_q <= wdata_q;
      end
    end

    always_ff @(posedge channels_clk or negedge rst_n) begin
      if (!rst_n) begin
        channels_q <= '0;
      end else begin
        channels_q <= wdata_q;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        settings_q <= '0;
      end else if (selected & (field == 2'd2)) begin
        settings_q <= {wdata_q[19:16], wdata_q[9:8], wdata_q[5:2], wdata_q[0]};
      end
    end

    // Enables drop with the port disable so a closing slave leaves no predicate active
    assign values[p]   = value_q;
    assign masks[p]    = mask_q;
    assign settings[p] = settings_q;
    assign channels[p] = channels_q;

    assign pred_enable[p]    = settings_q[0] & port_open;
    assign pred_offset[p]    = settings_q[4:1];
    assign pred_line[p]      = settings_q[6:5];
    assign pred_protocols[p] = settings_q[10:7];
    assign pred_value[p]     = value_q;
    assign pred_mask[p]      = mask_q;
    assign pred_channels[p]  = channels_q;
  end

  assign match_enable = control_q & port_open;

  // READ DATA

  logic [31:0] local_data;
  logic [31:0] predicate_data;

  always_comb begin
    case (field)
      2'd0:    predicate_data = values[predicate];
      2'd1:    predicate_data = masks[predicate];
      2'd2:    predicate_data = {12'd0, settings[predicate][10:7], 6'd0, settings[predicate][6:5], 2'd0, settings[predicate][4:1], 1'b0, settings[predicate][0]};
      default: predicate_data = channels[predicate];
    endcase
  end

  always_comb begin
    local_data = 32'd0;
    if (predicate_access) begin
      local_data = predicate_data;
    end else begin
      case (addr_q)
        10'h000: local_data = IDENTITY;
        10'h001: local_data = {31'd0, control_q};
        10'h002: local_data = {15'd0, full, 6'd0, occupancy};
        10'h003: local_data = frame_count;
        10'h004: local_data = hit_count;
        10'h005: local_data = 32'(PREDICATES);
        default: local_data = 32'd0;
      endcase
    end
  end

  // ACCESS SEQUENCE

  logic [3:0]  request_q;
  logic [31:0] rdata_q;
  logic        bvalid_q;
  logic        rvalid_q;

  // A pod is asked again only once its acknowledge of the last access has fallen
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q   <= IDLE;
      write_q   <= 1'b0;
      addr_q    <= 10'd0;
      request_q <= 4'd0;
      rdata_q   <= 32'd0;
      bvalid_q  <= 1'b0;
      rvalid_q  <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (take_write) begin
            write_q <= 1'b1;
            addr_q  <= s_axil_awaddr[11:2];
            state_q <= s_axil_awaddr[11] ? POD_WAIT : LOCAL;
          end else if (take_read) begin
            write_q <= 1'b0;
            addr_q  <= s_axil_araddr[11:2];
            state_q <= s_axil_araddr[11] ? POD_WAIT : LOCAL;
          end
        end
        LOCAL: begin
          rdata_q  <= write_q ? 32'd0 : local_data;
          bvalid_q <= write_q;
          rvalid_q <= ~write_q;
          state_q  <= RESPOND;
        end
        POD_WAIT: begin
          if (~cfg_ack[pod]) begin
            request_q[pod] <= 1'b1;
            state_q        <= POD_REQUEST;
          end
        end
        POD_REQUEST: begin
          if (cfg_ack[pod]) begin
            request_q <= 4'd0;
            rdata_q   <= write_q ? 32'd0 : cfg_rdata[pod];
            bvalid_q  <= write_q;
            rvalid_q  <= ~write_q;
            state_q   <= RESPOND;
          end
        end
        default: begin
          if ((bvalid_q & s_axil_bready) | (rvalid_q & s_axil_rready)) begin
            bvalid_q <= 1'b0;
            rvalid_q <= 1'b0;
            state_q  <= IDLE;
          end
        end
      endcase
    end
  end

  assign s_axil_bvalid = bvalid_q & port_open;
  assign s_axil_bresp  = 2'b00;
  assign s_axil_rvalid = rvalid_q & port_open;
  assign s_axil_rdata  = rdata_q;
  assign s_axil_rresp  = 2'b00;

  // POD BUS

  assign cfg_req   = request_q & {4{port_open}};
  assign cfg_write = write_q;
  assign cfg_addr  = addr_q[6:0];
  assign cfg_wdata = wdata_q;

endmodule
