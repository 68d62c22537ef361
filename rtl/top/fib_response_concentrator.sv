module fib_response_concentrator
  import fib_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic test_mode,
  input  logic [NUM_BANKS-1:0] result_valid,
  input  host_rsp_t [NUM_BANKS-1:0] result_data,
  output logic [NUM_BANKS-1:0] return_credit,
  input  logic [NUM_LANES-1:0] miss_valid,
  input  logic [NUM_LANES-1:0] miss_epoch,
  input  logic [NUM_LANES-1:0][TAG_W-1:0] miss_tag,
  output logic [NUM_LANES-1:0] miss_pop,
  output logic [NUM_LANES-1:0] rsp_valid,
  output logic [NUM_LANES-1:0][TAG_W-1:0] rsp_tag,
  output logic [NUM_LANES-1:0] rsp_hit,
  output logic [NUM_LANES-1:0][NH_W-1:0] rsp_nexthop,
  output logic [NUM_LANES-1:0] retire,
  output logic [NUM_LANES-1:0] retire_epoch
);

  localparam int SOURCES = NUM_BANKS + NUM_LANES;

  logic [NUM_BANKS-1:0] buffer_ready;
  host_rsp_t [SOURCES-1:0] head;
  logic [SOURCES-1:0] request;
  logic [SOURCES-1:0] grant0;
  logic [SOURCES-1:0] grant1;
  logic [SOURCES-1:0] pick;
  logic [NUM_LANES-1:0][SOURCES-1:0] grant;
  logic [NUM_LANES-1:0] picked_valid;
  host_rsp_t [NUM_LANES-1:0] picked;
  logic [NUM_LANES-1:0] chosen_valid;
  host_rsp_t [NUM_LANES-1:0] chosen;

  // host return buffers
  // a result is picked from its buffer one cycle after it arrives, so that the pick starts from registers at the west
  // end and not from a bank's result valid across the spine
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_buffer
    fib_return_buffer #(
      .WIDTH(HOST_RSP_W),
      .DEPTH(RETURN_DEPTH),
      .BYPASS(1'b0)
    ) u_buffer (
      .clk(clk),
      .rst(rst),
      .test_mode(test_mode),
      .in_valid(result_valid[b]),
      .in_data(result_data[b]),
      .pick(pick[b]),
      .ready(buffer_ready[b]),
      .head(head[b]),
      .credit(return_credit[b])
    );
  end

  // prefix misses after the banks in the round-robin order
  for (genvar n = 0; n < NUM_LANES; n++) begin : g_miss
    assign head[NUM_BANKS+n] = {miss_epoch[n], miss_tag[n], NH_W'(0), 1'b0};
    assign miss_pop[n] = pick[NUM_BANKS+n];
  end

  assign request = {miss_valid, buffer_ready};

  fib_pick_two #(
    .SOURCES(SOURCES)
  ) u_pick (
    .clk(clk),
    .rst(rst),
    .request(request),
    .slot_enable(2'b11),
    .grant0(grant0),
    .grant1(grant1)
  );

  assign pick = grant0 | grant1;
  assign grant[0] = grant0;
  assign grant[1] = grant1;

  for (genvar n = 0; n < NUM_LANES; n++) begin : g_slot
    host_rsp_t selected;

    always_comb begin
      selected = '0;
      for (int s = 0; s < SOURCES; s++) begin
        if (grant[n][s]) selected = selected | head[s];
      end
    end

    assign picked_valid[n] = (grant[n] != '0);
    assign picked[n] = selected;
  end

  // concentrator register
  always_ff @(posedge clk) begin
    if (rst) begin
      chosen_valid <= '0;
    end else begin
      chosen_valid <= picked_valid;
    end
  end

  always_ff @(posedge clk) begin
    chosen <= picked;
  end

  // response output registers, reset so that the lanes are never unknown
  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid <= '0;
      rsp_tag <= '0;
      rsp_hit <= '0;
      rsp_nexthop <= '0;
      retire_epoch <= '0;
    end else begin
      rsp_valid <= chosen_valid;
      for (int n = 0; n < NUM_LANES; n++) begin
        rsp_tag[n] <= chosen[n].tag;
        rsp_hit[n] <= chosen[n].hit;
        rsp_nexthop[n] <= chosen[n].nexthop;
        retire_epoch[n] <= chosen[n].epoch;
      end
    end
  end

  assign retire = rsp_valid;

endmodule
