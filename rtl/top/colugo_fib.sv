module colugo_fib
  import fib_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,
  output logic axi_clk_phase,
  input  logic req0_valid,
  input  logic [127:0] req0_dst,
  input  logic [VRF_W-1:0] req0_vrf,
  input  logic [TAG_W-1:0] req0_tag,
  output logic req0_credit,
  input  logic req1_valid,
  input  logic [127:0] req1_dst,
  input  logic [VRF_W-1:0] req1_vrf,
  input  logic [TAG_W-1:0] req1_tag,
  output logic req1_credit,
  output logic rsp0_valid,
  output logic [TAG_W-1:0] rsp0_tag,
  output logic rsp0_hit,
  output logic [NH_W-1:0] rsp0_nexthop,
  output logic rsp1_valid,
  output logic [TAG_W-1:0] rsp1_tag,
  output logic rsp1_hit,
  output logic [NH_W-1:0] rsp1_nexthop,
  input  logic s_axi_aresetn,
  input  logic s_axi_awvalid,
  output logic s_axi_awready,
  input  logic [15:0] s_axi_awaddr,
  input  logic s_axi_wvalid,
  output logic s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0] s_axi_wstrb,
  output logic s_axi_bvalid,
  input  logic s_axi_bready,
  output logic [1:0] s_axi_bresp,
  input  logic s_axi_arvalid,
  output logic s_axi_arready,
  input  logic [15:0] s_axi_araddr,
  output logic s_axi_rvalid,
  input  logic s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0] s_axi_rresp
);

  localparam int EAST_BANKS = NUM_BANKS / 2;

  // per eastern bank, through the spine register
  typedef struct packed {
    logic [NUM_LANES-1:0] pfx_req_valid;
    logic [NUM_LANES-1:0] host_req_valid;
    logic pfx_rsp_credit;
    logic host_rsp_credit;
  } east_request_t;

  typedef struct packed {
    logic pfx_rsp_valid;
    logic host_rsp_valid;
    logic [NUM_LANES-1:0] pfx_req_credit;
    logic [NUM_LANES-1:0] host_req_credit;
  } east_return_t;

  typedef struct packed {
    pfx_rsp_t pfx_rsp;
    host_rsp_t host_rsp;
  } east_result_t;

  typedef struct packed {
    pfx_req_t [NUM_LANES-1:0] pfx_req;
    host_req_t [NUM_LANES-1:0] host_req;
  } request_bus_t;

  // clocks and resets
  logic core_clk;
  logic axi_clk;
  logic axi_phase;
  logic core_rst;
  logic axi_rst;
  logic [NUM_BANKS-1:0] bank_rst_n;
  logic lookup_ready;

  // lookup lanes
  logic [NUM_LANES-1:0] req_valid;
  logic [NUM_LANES-1:0][127:0] req_dst;
  logic [NUM_LANES-1:0][VRF_W-1:0] req_vrf;
  logic [NUM_LANES-1:0][TAG_W-1:0] req_tag;
  logic [NUM_LANES-1:0] req_credit;
  logic [NUM_LANES-1:0] admit;
  logic [NUM_LANES-1:0] lookup_drop;
  logic epoch;
  logic epoch_flip;
  logic old_epoch_idle;

  // west end of the request and result buses
  logic [NUM_LANES-1:0][NUM_BANKS-1:0] pfx_req_valid;
  pfx_req_t [NUM_LANES-1:0] pfx_req_data;
  logic [NUM_LANES-1:0][NUM_BANKS-1:0] host_req_valid;
  host_req_t [NUM_LANES-1:0] host_req_data;
  logic [NUM_LANES-1:0][NUM_BANKS-1:0] pfx_req_credit;
  logic [NUM_LANES-1:0][NUM_BANKS-1:0] host_req_credit;
  logic [NUM_BANKS-1:0] pfx_rsp_valid;
  pfx_rsp_t [NUM_BANKS-1:0] pfx_rsp_data;
  logic [NUM_BANKS-1:0] host_rsp_valid;
  host_rsp_t [NUM_BANKS-1:0] host_rsp_data;
  logic [NUM_BANKS-1:0] pfx_rsp_credit;
  logic [NUM_BANKS-1:0] host_rsp_credit;

  // concentrators and host lanes
  logic [NUM_LANES-1:0] slot_ready;
  logic [NUM_LANES-1:0] slot_valid;
  pfx_rsp_t [NUM_LANES-1:0] slot_result;
  logic [NUM_LANES-1:0][BANK_W-1:0] slot_bank;
  logic [NUM_LANES-1:0] miss_valid;
  logic [NUM_LANES-1:0] miss_epoch;
  logic [NUM_LANES-1:0][TAG_W-1:0] miss_tag;
  logic [NUM_LANES-1:0] miss_pop;
  logic [NUM_LANES-1:0] rsp_valid;
  logic [NUM_LANES-1:0][TAG_W-1:0] rsp_tag;
  logic [NUM_LANES-1:0] rsp_hit;
  logic [NUM_LANES-1:0][NH_W-1:0] rsp_nexthop;
  logic [NUM_LANES-1:0] retire;
  logic [NUM_LANES-1:0] retire_epoch;

  // update engine
  logic upd_valid;
  logic [BANK_W-1:0] upd_bank;
  logic upd_broadcast;
  upd_req_t upd_data;
  logic [NUM_BANKS-1:0] upd_ready;
  logic [NUM_BANKS-1:0] upd_rsp_valid;
  upd_rsp_t upd_rsp_data;
  logic [NUM_BANKS-1:0] ecc_ce;
  logic [NUM_BANKS-1:0] ecc_ue;
  logic [NUM_BANKS-1:0][ECC_LOC_W-1:0] ecc_ue_loc;

  // spine registers
  east_request_t [EAST_BANKS-1:0] spine_request_in;
  east_request_t [EAST_BANKS-1:0] spine_request_out;
  request_bus_t spine_bus_in;
  request_bus_t spine_bus_out;
  east_return_t [EAST_BANKS-1:0] spine_return_in;
  east_return_t [EAST_BANKS-1:0] spine_return_out;
  east_result_t [EAST_BANKS-1:0] spine_result_in;
  east_result_t [EAST_BANKS-1:0] spine_result_out;

  // bank ports
  logic [NUM_BANKS-1:0][NUM_LANES-1:0] bank_pfx_req_valid;
  pfx_req_t [NUM_BANKS-1:0][NUM_LANES-1:0] bank_pfx_req_data;
  logic [NUM_BANKS-1:0][NUM_LANES-1:0] bank_host_req_valid;
  host_req_t [NUM_BANKS-1:0][NUM_LANES-1:0] bank_host_req_data;
  logic [NUM_BANKS-1:0] bank_pfx_rsp_credit;
  logic [NUM_BANKS-1:0] bank_host_rsp_credit;
  logic [NUM_BANKS-1:0][NUM_LANES-1:0] bank_pfx_req_credit;
  logic [NUM_BANKS-1:0][NUM_LANES-1:0] bank_host_req_credit;
  logic [NUM_BANKS-1:0] bank_pfx_rsp_valid;
  pfx_rsp_t [NUM_BANKS-1:0] bank_pfx_rsp_data;
  logic [NUM_BANKS-1:0] bank_host_rsp_valid;
  host_rsp_t [NUM_BANKS-1:0] bank_host_rsp_data;
  logic [NUM_BANKS-1:0] bank_upd_req_valid;
  upd_req_t bank_upd_req_data;
  logic [NUM_BANKS-1:0] bank_upd_req_credit;
  logic [NUM_BANKS-1:0] bank_upd_rsp_valid;
  upd_rsp_t [NUM_BANKS-1:0] bank_upd_rsp_data;
  logic [NUM_BANKS-1:0] bank_upd_rsp_credit;
  logic [NUM_BANKS-1:0] bank_ecc_ce;
  logic [NUM_BANKS-1:0] bank_ecc_ue;
  logic [NUM_BANKS-1:0][ECC_LOC_W-1:0] bank_ecc_ue_loc;
  logic [NUM_BANKS-1:0][3:0] bank_scan_out;

  // Each top chain enters a partition at scan_in[2b] or scan_in[2b+1] and passes two of its chains in series; the
  // partition ends are joined here. The top's flops are stitched behind the second partition chain, by location,
  // after global placement, so scan_out carries the chains' ends only in the layout.
  assign scan_out = '0;

  fib_clocks u_clocks (
    .clk(clk),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .rst_n(rst_n),
    .s_axi_aresetn(s_axi_aresetn),
    .core_clk(core_clk),
    .axi_clk(axi_clk),
    .axi_phase(axi_phase),
    .axi_clk_phase(axi_clk_phase),
    .core_rst(core_rst),
    .axi_rst(axi_rst),
    .bank_rst_n(bank_rst_n),
    .lookup_ready(lookup_ready)
  );

  // request lanes
  assign req_valid = {req1_valid, req0_valid};
  assign req_dst = {req1_dst, req0_dst};
  assign req_vrf = {req1_vrf, req0_vrf};
  assign req_tag = {req1_tag, req0_tag};
  assign req0_credit = req_credit[0];
  assign req1_credit = req_credit[1];

  for (genvar n = 0; n < NUM_LANES; n++) begin : g_lane
    fib_request_lane u_request_lane (
      .clk(core_clk),
      .rst(core_rst),
      .test_mode(test_mode),
      .credit_enable(lookup_ready),
      .epoch(epoch),
      .req_valid(req_valid[n]),
      .req_dst(req_dst[n]),
      .req_vrf(req_vrf[n]),
      .req_tag(req_tag[n]),
      .req_credit(req_credit[n]),
      .admit(admit[n]),
      .drop(lookup_drop[n]),
      .bank_credit(pfx_req_credit[n]),
      .bank_valid(pfx_req_valid[n]),
      .bank_data(pfx_req_data[n])
    );

    fib_host_lane u_host_lane (
      .clk(core_clk),
      .rst(core_rst),
      .test_mode(test_mode),
      .slot_valid(slot_valid[n]),
      .slot_result(slot_result[n]),
      .slot_bank(slot_bank[n]),
      .slot_ready(slot_ready[n]),
      .bank_credit(host_req_credit[n]),
      .bank_valid(host_req_valid[n]),
      .bank_data(host_req_data[n]),
      .miss_valid(miss_valid[n]),
      .miss_epoch(miss_epoch[n]),
      .miss_tag(miss_tag[n]),
      .miss_pop(miss_pop[n])
    );
  end

  fib_epoch_counter u_epoch_counter (
    .clk(core_clk),
    .rst(core_rst),
    .admit(admit),
    .retire(retire),
    .retire_epoch(retire_epoch),
    .flip(epoch_flip),
    .epoch(epoch),
    .old_epoch_idle(old_epoch_idle)
  );

  // result side
  fib_prefix_concentrator u_prefix_concentrator (
    .clk(core_clk),
    .rst(core_rst),
    .test_mode(test_mode),
    .result_valid(pfx_rsp_valid),
    .result_data(pfx_rsp_data),
    .return_credit(pfx_rsp_credit),
    .slot_ready(slot_ready),
    .slot_valid(slot_valid),
    .slot_result(slot_result),
    .slot_bank(slot_bank)
  );

  fib_response_concentrator u_response_concentrator (
    .clk(core_clk),
    .rst(core_rst),
    .test_mode(test_mode),
    .result_valid(host_rsp_valid),
    .result_data(host_rsp_data),
    .return_credit(host_rsp_credit),
    .miss_valid(miss_valid),
    .miss_epoch(miss_epoch),
    .miss_tag(miss_tag),
    .miss_pop(miss_pop),
    .rsp_valid(rsp_valid),
    .rsp_tag(rsp_tag),
    .rsp_hit(rsp_hit),
    .rsp_nexthop(rsp_nexthop),
    .retire(retire),
    .retire_epoch(retire_epoch)
  );

  assign rsp0_valid = rsp_valid[0];
  assign rsp0_tag = rsp_tag[0];
  assign rsp0_hit = rsp_hit[0];
  assign rsp0_nexthop = rsp_nexthop[0];
  assign rsp1_valid = rsp_valid[1];
  assign rsp1_tag = rsp_tag[1];
  assign rsp1_hit = rsp_hit[1];
  assign rsp1_nexthop = rsp_nexthop[1];

  // spine, eastern banks only
  assign spine_bus_in = {pfx_req_data, host_req_data};

  fib_spine_stage #(
    .CONTROL_W($bits(spine_request_in)),
    .DATA_W($bits(spine_bus_in))
  ) u_spine_request (
    .clk(core_clk),
    .rst(core_rst),
    .control_in(spine_request_in),
    .data_in(spine_bus_in),
    .control_out(spine_request_out),
    .data_out(spine_bus_out)
  );

  fib_spine_stage #(
    .CONTROL_W($bits(spine_return_in)),
    .DATA_W($bits(spine_result_in))
  ) u_spine_return (
    .clk(core_clk),
    .rst(core_rst),
    .control_in(spine_return_in),
    .data_in(spine_result_in),
    .control_out(spine_return_out),
    .data_out(spine_result_out)
  );

  // western banks tap the buses before the spine register, eastern banks after it
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_crossbar
    if (b % 4 < 2) begin : g_west
      for (genvar n = 0; n < NUM_LANES; n++) begin : g_lane
        assign bank_pfx_req_valid[b][n] = pfx_req_valid[n][b];
        assign bank_pfx_req_data[b][n] = pfx_req_data[n];
        assign bank_host_req_valid[b][n] = host_req_valid[n][b];
        assign bank_host_req_data[b][n] = host_req_data[n];
        assign pfx_req_credit[n][b] = bank_pfx_req_credit[b][n];
        assign host_req_credit[n][b] = bank_host_req_credit[b][n];
      end
      assign bank_pfx_rsp_credit[b] = pfx_rsp_credit[b];
      assign bank_host_rsp_credit[b] = host_rsp_credit[b];
      assign pfx_rsp_valid[b] = bank_pfx_rsp_valid[b];
      assign pfx_rsp_data[b] = bank_pfx_rsp_data[b];
      assign host_rsp_valid[b] = bank_host_rsp_valid[b];
      assign host_rsp_data[b] = bank_host_rsp_data[b];
    end else begin : g_east
      localparam int E = (b / 4) * 2 + (b % 2);
      for (genvar n = 0; n < NUM_LANES; n++) begin : g_lane
        assign spine_request_in[E].pfx_req_valid[n] = pfx_req_valid[n][b];
        assign spine_request_in[E].host_req_valid[n] = host_req_valid[n][b];
        assign bank_pfx_req_valid[b][n] = spine_request_out[E].pfx_req_valid[n];
        assign bank_pfx_req_data[b][n] = spine_bus_out.pfx_req[n];
        assign bank_host_req_valid[b][n] = spine_request_out[E].host_req_valid[n];
        assign bank_host_req_data[b][n] = spine_bus_out.host_req[n];
        assign spine_return_in[E].pfx_req_credit[n] = bank_pfx_req_credit[b][n];
        assign spine_return_in[E].host_req_credit[n] = bank_host_req_credit[b][n];
        assign pfx_req_credit[n][b] = spine_return_out[E].pfx_req_credit[n];
        assign host_req_credit[n][b] = spine_return_out[E].host_req_credit[n];
      end
      assign spine_request_in[E].pfx_rsp_credit = pfx_rsp_credit[b];
      assign spine_request_in[E].host_rsp_credit = host_rsp_credit[b];
      assign bank_pfx_rsp_credit[b] = spine_request_out[E].pfx_rsp_credit;
      assign bank_host_rsp_credit[b] = spine_request_out[E].host_rsp_credit;
      assign spine_return_in[E].pfx_rsp_valid = bank_pfx_rsp_valid[b];
      assign spine_return_in[E].host_rsp_valid = bank_host_rsp_valid[b];
      assign spine_result_in[E].pfx_rsp = bank_pfx_rsp_data[b];
      assign spine_result_in[E].host_rsp = bank_host_rsp_data[b];
      assign pfx_rsp_valid[b] = spine_return_out[E].pfx_rsp_valid;
      assign pfx_rsp_data[b] = spine_result_out[E].pfx_rsp;
      assign host_rsp_valid[b] = spine_return_out[E].host_rsp_valid;
      assign host_rsp_data[b] = spine_result_out[E].host_rsp;
    end
  end

  // update port, beside the engine in the middle of the spine
  fib_update_port u_update_port (
    .clk(core_clk),
    .rst(core_rst),
    .test_mode(test_mode),
    .banks_ready(lookup_ready),
    .upd_valid(upd_valid),
    .upd_bank(upd_bank),
    .upd_broadcast(upd_broadcast),
    .upd_data(upd_data),
    .upd_ready(upd_ready),
    .upd_rsp_valid(upd_rsp_valid),
    .upd_rsp_data(upd_rsp_data),
    .ecc_ce(ecc_ce),
    .ecc_ue(ecc_ue),
    .ecc_ue_loc(ecc_ue_loc),
    .bank_req_valid(bank_upd_req_valid),
    .bank_req_data(bank_upd_req_data),
    .bank_req_credit(bank_upd_req_credit),
    .bank_rsp_valid(bank_upd_rsp_valid),
    .bank_rsp_data(bank_upd_rsp_data),
    .bank_rsp_credit(bank_upd_rsp_credit),
    .bank_ecc_ce(bank_ecc_ce),
    .bank_ecc_ue(bank_ecc_ue),
    .bank_ecc_ue_loc(bank_ecc_ue_loc)
  );

  fib_ctrl u_ctrl (
    .clk(core_clk),
    .axi_clk(axi_clk),
    .core_rst(core_rst),
    .axi_rst(axi_rst),
    .axi_phase(axi_phase),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .upd_valid(upd_valid),
    .upd_bank(upd_bank),
    .upd_broadcast(upd_broadcast),
    .upd_data(upd_data),
    .upd_ready(upd_ready),
    .upd_rsp_valid(upd_rsp_valid),
    .upd_rsp_data(upd_rsp_data),
    .epoch_flip(epoch_flip),
    .old_epoch_idle(old_epoch_idle),
    .ecc_ce(ecc_ce),
    .ecc_ue(ecc_ue),
    .ecc_ue_loc(ecc_ue_loc),
    .lookup_drop(lookup_drop)
  );

  // partitions
  fib_bank u_bank0 (
    .clk(core_clk),
    .rst_n(bank_rst_n[0]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in({bank_scan_out[0][2], scan_in[1], bank_scan_out[0][0], scan_in[0]}),
    .scan_out(bank_scan_out[0]),
    .pfx_req0_valid(bank_pfx_req_valid[0][0]),
    .pfx_req0_data(bank_pfx_req_data[0][0]),
    .pfx_req1_valid(bank_pfx_req_valid[0][1]),
    .pfx_req1_data(bank_pfx_req_data[0][1]),
    .host_req0_valid(bank_host_req_valid[0][0]),
    .host_req0_data(bank_host_req_data[0][0]),
    .host_req1_valid(bank_host_req_valid[0][1]),
    .host_req1_data(bank_host_req_data[0][1]),
    .upd_req_valid(bank_upd_req_valid[0]),
    .upd_req_data(bank_upd_req_data),
    .pfx_rsp_credit(bank_pfx_rsp_credit[0]),
    .host_rsp_credit(bank_host_rsp_credit[0]),
    .upd_rsp_credit(bank_upd_rsp_credit[0]),
    .pfx_req0_credit(bank_pfx_req_credit[0][0]),
    .pfx_req1_credit(bank_pfx_req_credit[0][1]),
    .host_req0_credit(bank_host_req_credit[0][0]),
    .host_req1_credit(bank_host_req_credit[0][1]),
    .upd_req_credit(bank_upd_req_credit[0]),
    .pfx_rsp_valid(bank_pfx_rsp_valid[0]),
    .pfx_rsp_data(bank_pfx_rsp_data[0]),
    .host_rsp_valid(bank_host_rsp_valid[0]),
    .host_rsp_data(bank_host_rsp_data[0]),
    .upd_rsp_valid(bank_upd_rsp_valid[0]),
    .upd_rsp_data(bank_upd_rsp_data[0]),
    .ecc_ce(bank_ecc_ce[0]),
    .ecc_ue(bank_ecc_ue[0]),
    .ecc_ue_loc(bank_ecc_ue_loc[0])
  );

  fib_bank u_bank1 (
    .clk(core_clk),
    .rst_n(bank_rst_n[1]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in({bank_scan_out[1][2], scan_in[3], bank_scan_out[1][0], scan_in[2]}),
    .scan_out(bank_scan_out[1]),
    .pfx_req0_valid(bank_pfx_req_valid[1][0]),
    .pfx_req0_data(bank_pfx_req_data[1][0]),
    .pfx_req1_valid(bank_pfx_req_valid[1][1]),
    .pfx_req1_data(bank_pfx_req_data[1][1]),
    .host_req0_valid(bank_host_req_valid[1][0]),
    .host_req0_data(bank_host_req_data[1][0]),
    .host_req1_valid(bank_host_req_valid[1][1]),
    .host_req1_data(bank_host_req_data[1][1]),
    .upd_req_valid(bank_upd_req_valid[1]),
    .upd_req_data(bank_upd_req_data),
    .pfx_rsp_credit(bank_pfx_rsp_credit[1]),
    .host_rsp_credit(bank_host_rsp_credit[1]),
    .upd_rsp_credit(bank_upd_rsp_credit[1]),
    .pfx_req0_credit(bank_pfx_req_credit[1][0]),
    .pfx_req1_credit(bank_pfx_req_credit[1][1]),
    .host_req0_credit(bank_host_req_credit[1][0]),
    .host_req1_credit(bank_host_req_credit[1][1]),
    .upd_req_credit(bank_upd_req_credit[1]),
    .pfx_rsp_valid(bank_pfx_rsp_valid[1]),
    .pfx_rsp_data(bank_pfx_rsp_data[1]),
    .host_rsp_valid(bank_host_rsp_valid[1]),
    .host_rsp_data(bank_host_rsp_data[1]),
    .upd_rsp_valid(bank_upd_rsp_valid[1]),
    .upd_rsp_data(bank_upd_rsp_data[1]),
    .ecc_ce(bank_ecc_ce[1]),
    .ecc_ue(bank_ecc_ue[1]),
    .ecc_ue_loc(bank_ecc_ue_loc[1])
  );

  fib_bank u_bank2 (
    .clk(core_clk),
    .rst_n(bank_rst_n[2]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in({bank_scan_out[2][2], scan_in[5], bank_scan_out[2][0], scan_in[4]}),
    .scan_out(bank_scan_out[2]),
    .pfx_req0_valid(bank_pfx_req_valid[2][0]),
    .pfx_req0_data(bank_pfx_req_data[2][0]),
    .pfx_req1_valid(bank_pfx_req_valid[2][1]),
    .pfx_req1_data(bank_pfx_req_data[2][1]),
    .host_req0_valid(bank_host_req_valid[2][0]),
    .host_req0_data(bank_host_req_data[2][0]),
    .host_req1_valid(bank_host_req_valid[2][1]),
    .host_req1_data(bank_host_req_data[2][1]),
    .upd_req_valid(bank_upd_req_valid[2]),
    .upd_req_data(bank_upd_req_data),
    .pfx_rsp_credit(bank_pfx_rsp_credit[2]),
    .host_rsp_credit(bank_host_rsp_credit[2]),
    .upd_rsp_credit(bank_upd_rsp_credit[2]),
    .pfx_req0_credit(bank_pfx_req_credit[2][0]),
    .pfx_req1_credit(bank_pfx_req_credit[2][1]),
    .host_req0_credit(bank_host_req_credit[2][0]),
    .host_req1_credit(bank_host_req_credit[2][1]),
    .upd_req_credit(bank_upd_req_credit[2]),
    .pfx_rsp_valid(bank_pfx_rsp_valid[2]),
    .pfx_rsp_data(bank_pfx_rsp_data[2]),
    .host_rsp_valid(bank_host_rsp_valid[2]),
    .host_rsp_data(bank_host_rsp_data[2]),
    .upd_rsp_valid(bank_upd_rsp_valid[2]),
    .upd_rsp_data(bank_upd_rsp_data[2]),
    .ecc_ce(bank_ecc_ce[2]),
    .ecc_ue(bank_ecc_ue[2]),
    .ecc_ue_loc(bank_ecc_ue_loc[2])
  );

  fib_bank u_bank3 (
    .clk(core_clk),
    .rst_n(bank_rst_n[3]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in({bank_scan_out[3][2], scan_in[7], bank_scan_out[3][0], scan_in[6]}),
    .scan_out(bank_scan_out[3]),
    .pfx_req0_valid(bank_pfx_req_valid[3][0]),
    .pfx_req0_data(bank_pfx_req_data[3][0]),
    .pfx_req1_valid(bank_pfx_req_valid[3][1]),
    .pfx_req1_data(bank_pfx_req_data[3][1]),
    .host_req0_valid(bank_host_req_valid[3][0]),
    .host_req0_data(bank_host_req_data[3][0]),
    .host_req1_valid(bank_host_req_valid[3][1]),
    .host_req1_data(bank_host_req_data[3][1]),
    .upd_req_valid(bank_upd_req_valid[3]),
    .upd_req_data(bank_upd_req_data),
    .pfx_rsp_credit(bank_pfx_rsp_credit[3]),
    .host_rsp_credit(bank_host_rsp_credit[3]),
    .upd_rsp_credit(bank_upd_rsp_credit[3]),
    .pfx_req0_credit(bank_pfx_req_credit[3][0]),
    .pfx_req1_credit(bank_pfx_req_credit[3][1]),
    .host_req0_credit(bank_host_req_credit[3][0]),
    .host_req1_credit(bank_host_req_credit[3][1]),
    .upd_req_credit(bank_upd_req_credit[3]),
    .pfx_rsp_valid(bank_pfx_rsp_valid[3]),
    .pfx_rsp_data(bank_pfx_rsp_data[3]),
    .host_rsp_valid(bank_host_rsp_valid[3]),
    .host_rsp_data(bank_host_rsp_data[3]),
    .upd_rsp_valid(bank_upd_rsp_valid[3]),
    .upd_rsp_data(bank_upd_rsp_data[3]),
    .ecc_ce(bank_ecc_ce[3]),
    .ecc_ue(bank_ecc_ue[3]),
    .ecc_ue_loc(bank_ecc_ue_loc[3])
  );

  fib_bank u_bank4 (
    .clk(core_clk),
    .rst_n(bank_rst_n[4]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in({bank_scan_out[4][2], scan_in[9], bank_scan_out[4][0], scan_in[8]}),
    .scan_out(bank_scan_out[4]),
    .pfx_req0_valid(bank_pfx_req_valid[4][0]),
    .pfx_req0_data(bank_pfx_req_data[4][0]),
    .pfx_req1_valid(bank_pfx_req_valid[4][1]),
    .pfx_req1_data(bank_pfx_req_data[4][1]),
    .host_req0_valid(bank_host_req_valid[4][0]),
    .host_req0_data(bank_host_req_data[4][0]),
    .host_req1_valid(bank_host_req_valid[4][1]),
    .host_req1_data(bank_host_req_data[4][1]),
    .upd_req_valid(bank_upd_req_valid[4]),
    .upd_req_data(bank_upd_req_data),
    .pfx_rsp_credit(bank_pfx_rsp_credit[4]),
    .host_rsp_credit(bank_host_rsp_credit[4]),
    .upd_rsp_credit(bank_upd_rsp_credit[4]),
    .pfx_req0_credit(bank_pfx_req_credit[4][0]),
    .pfx_req1_credit(bank_pfx_req_credit[4][1]),
    .host_req0_credit(bank_host_req_credit[4][0]),
    .host_req1_credit(bank_host_req_credit[4][1]),
    .upd_req_credit(bank_upd_req_credit[4]),
    .pfx_rsp_valid(bank_pfx_rsp_valid[4]),
    .pfx_rsp_data(bank_pfx_rsp_data[4]),
    .host_rsp_valid(bank_host_rsp_valid[4]),
    .host_rsp_data(bank_host_rsp_data[4]),
    .upd_rsp_valid(bank_upd_rsp_valid[4]),
    .upd_rsp_data(bank_upd_rsp_data[4]),
    .ecc_ce(bank_ecc_ce[4]),
    .ecc_ue(bank_ecc_ue[4]),
    .ecc_ue_loc(bank_ecc_ue_loc[4])
  );

  fib_bank u_bank5 (
    .clk(core_clk),
    .rst_n(bank_rst_n[5]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in({bank_scan_out[5][2], scan_in[11], bank_scan_out[5][0], scan_in[10]}),
    .scan_out(bank_scan_out[5]),
    .pfx_req0_valid(bank_pfx_req_valid[5][0]),
    .pfx_req0_data(bank_pfx_req_data[5][0]),
    .pfx_req1_valid(bank_pfx_req_valid[5][1]),
    .pfx_req1_data(bank_pfx_req_data[5][1]),
    .host_req0_valid(bank_host_req_valid[5][0]),
    .host_req0_data(bank_host_req_data[5][0]),
    .host_req1_valid(bank_host_req_valid[5][1]),
    .host_req1_data(bank_host_req_data[5][1]),
    .upd_req_valid(bank_upd_req_valid[5]),
    .upd_req_data(bank_upd_req_data),
    .pfx_rsp_credit(bank_pfx_rsp_credit[5]),
    .host_rsp_credit(bank_host_rsp_credit[5]),
    .upd_rsp_credit(bank_upd_rsp_credit[5]),
    .pfx_req0_credit(bank_pfx_req_credit[5][0]),
    .pfx_req1_credit(bank_pfx_req_credit[5][1]),
    .host_req0_credit(bank_host_req_credit[5][0]),
    .host_req1_credit(bank_host_req_credit[5][1]),
    .upd_req_credit(bank_upd_req_credit[5]),
    .pfx_rsp_valid(bank_pfx_rsp_valid[5]),
    .pfx_rsp_data(bank_pfx_rsp_data[5]),
    .host_rsp_valid(bank_host_rsp_valid[5]),
    .host_rsp_data(bank_host_rsp_data[5]),
    .upd_rsp_valid(bank_upd_rsp_valid[5]),
    .upd_rsp_data(bank_upd_rsp_data[5]),
    .ecc_ce(bank_ecc_ce[5]),
    .ecc_ue(bank_ecc_ue[5]),
    .ecc_ue_loc(bank_ecc_ue_loc[5])
  );

  fib_bank u_bank6 (
    .clk(core_clk),
    .rst_n(bank_rst_n[6]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in({bank_scan_out[6][2], scan_in[13], bank_scan_out[6][0], scan_in[12]}),
    .scan_out(bank_scan_out[6]),
    .pfx_req0_valid(bank_pfx_req_valid[6][0]),
    .pfx_req0_data(bank_pfx_req_data[6][0]),
    .pfx_req1_valid(bank_pfx_req_valid[6][1]),
    .pfx_req1_data(bank_pfx_req_data[6][1]),
    .host_req0_valid(bank_host_req_valid[6][0]),
    .host_req0_data(bank_host_req_data[6][0]),
    .host_req1_valid(bank_host_req_valid[6][1]),
    .host_req1_data(bank_host_req_data[6][1]),
    .upd_req_valid(bank_upd_req_valid[6]),
    .upd_req_data(bank_upd_req_data),
    .pfx_rsp_credit(bank_pfx_rsp_credit[6]),
    .host_rsp_credit(bank_host_rsp_credit[6]),
    .upd_rsp_credit(bank_upd_rsp_credit[6]),
    .pfx_req0_credit(bank_pfx_req_credit[6][0]),
    .pfx_req1_credit(bank_pfx_req_credit[6][1]),
    .host_req0_credit(bank_host_req_credit[6][0]),
    .host_req1_credit(bank_host_req_credit[6][1]),
    .upd_req_credit(bank_upd_req_credit[6]),
    .pfx_rsp_valid(bank_pfx_rsp_valid[6]),
    .pfx_rsp_data(bank_pfx_rsp_data[6]),
    .host_rsp_valid(bank_host_rsp_valid[6]),
    .host_rsp_data(bank_host_rsp_data[6]),
    .upd_rsp_valid(bank_upd_rsp_valid[6]),
    .upd_rsp_data(bank_upd_rsp_data[6]),
    .ecc_ce(bank_ecc_ce[6]),
    .ecc_ue(bank_ecc_ue[6]),
    .ecc_ue_loc(bank_ecc_ue_loc[6])
  );

  fib_bank u_bank7 (
    .clk(core_clk),
    .rst_n(bank_rst_n[7]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in({bank_scan_out[7][2], scan_in[15], bank_scan_out[7][0], scan_in[14]}),
    .scan_out(bank_scan_out[7]),
    .pfx_req0_valid(bank_pfx_req_valid[7][0]),
    .pfx_req0_data(bank_pfx_req_data[7][0]),
    .pfx_req1_valid(bank_pfx_req_valid[7][1]),
    .pfx_req1_data(bank_pfx_req_data[7][1]),
    .host_req0_valid(bank_host_req_valid[7][0]),
    .host_req0_data(bank_host_req_data[7][0]),
    .host_req1_valid(bank_host_req_valid[7][1]),
    .host_req1_data(bank_host_req_data[7][1]),
    .upd_req_valid(bank_upd_req_valid[7]),
    .upd_req_data(bank_upd_req_data),
    .pfx_rsp_credit(bank_pfx_rsp_credit[7]),
    .host_rsp_credit(bank_host_rsp_credit[7]),
    .upd_rsp_credit(bank_upd_rsp_credit[7]),
    .pfx_req0_credit(bank_pfx_req_credit[7][0]),
    .pfx_req1_credit(bank_pfx_req_credit[7][1]),
    .host_req0_credit(bank_host_req_credit[7][0]),
    .host_req1_credit(bank_host_req_credit[7][1]),
    .upd_req_credit(bank_upd_req_credit[7]),
    .pfx_rsp_valid(bank_pfx_rsp_valid[7]),
    .pfx_rsp_data(bank_pfx_rsp_data[7]),
    .host_rsp_valid(bank_host_rsp_valid[7]),
    .host_rsp_data(bank_host_rsp_data[7]),
    .upd_rsp_valid(bank_upd_rsp_valid[7]),
    .upd_rsp_data(bank_upd_rsp_data[7]),
    .ecc_ce(bank_ecc_ce[7]),
    .ecc_ue(bank_ecc_ue[7]),
    .ecc_ue_loc(bank_ecc_ue_loc[7])
  );

endmodule
