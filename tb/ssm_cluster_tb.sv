`timescale 1ns/1ps

module ssm_cluster_tb;

  import ssm_pkg::*;
  import ssm_model_pkg::*;
  import ssm_bench_pkg::*;

  localparam int BEATS_PER_GROUP = 32 * LANES;
  localparam int GROUPS_PER_HEAD = 16 / LANES;
  localparam int MAX_GROUPS = 1024;
  localparam int WATCHDOG_CYCLES = 6000;
  localparam int ERROR_LIMIT = 40;
  // largest stall at a change of K, in cycles beyond the previous group's 128 K
  localparam int K_CHANGE_STALL_LIMIT = 32;
  localparam logic [31:0] ID_VALUE = {16'h5353, 8'(LANES), 8'(TILES)};

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL = 12'h004;
  localparam logic [11:0] ADDRESS_COUNT_CLEAR = 12'h008;
  localparam logic [11:0] ADDRESS_ERROR = 12'h00C;
  localparam logic [11:0] ADDRESS_BUSY = 12'h010;
  localparam logic [11:0] ADDRESS_BEAT_COUNT = 12'h014;
  localparam logic [11:0] ADDRESS_CYCLE_COUNT = 12'h018;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // clocks and resets
  real period_ns;
  logic clk;
  logic axi_clk;
  logic scan_clk;
  logic rst_n;
  logic axi_rst_n;
  logic test_mode;
  logic scan_en;
  logic [135:0] scan_in;
  logic [135:0] scan_out;

  // streams
  logic [7:0] state_in_valid;
  logic [7:0] state_in_ready;
  logic [1023:0] state_in_data;
  logic [7:0] state_out_valid;
  logic [7:0] state_out_ready;
  logic [1023:0] state_out_data;
  logic op_valid;
  logic op_ready;
  logic [3:0] op_kind;
  logic [7:0] op_dest;
  logic [127:0] op_data;
  logic [7:0] out_valid;
  logic [7:0] out_ready;
  logic [255:0] out_data;

  // configuration
  logic axil_awvalid;
  logic axil_awready;
  logic [11:0] axil_awaddr;
  logic axil_wvalid;
  logic axil_wready;
  logic [31:0] axil_wdata;
  logic [3:0] axil_wstrb;
  logic axil_bvalid;
  logic axil_bready;
  logic [1:0] axil_bresp;
  logic axil_arvalid;
  logic axil_arready;
  logic [11:0] axil_araddr;
  logic axil_rvalid;
  logic axil_rready;
  logic [31:0] axil_rdata;
  logic [1:0] axil_rresp;

  ssm_cluster dut (
    .clk(clk),
    .axi_clk(axi_clk),
    .scan_clk(scan_clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .state_in_valid(state_in_valid),
    .state_in_ready(state_in_ready),
    .state_in_data(state_in_data),
    .state_out_valid(state_out_valid),
    .state_out_ready(state_out_ready),
    .state_out_data(state_out_data),
    .op_valid(op_valid),
    .op_ready(op_ready),
    .op_kind(op_kind),
    .op_dest(op_dest),
    .op_data(op_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .axil_awvalid(axil_awvalid),
    .axil_awready(axil_awready),
    .axil_awaddr(axil_awaddr),
    .axil_wvalid(axil_wvalid),
    .axil_wready(axil_wready),
    .axil_wdata(axil_wdata),
    .axil_wstrb(axil_wstrb),
    .axil_bvalid(axil_bvalid),
    .axil_bready(axil_bready),
    .axil_bresp(axil_bresp),
    .axil_arvalid(axil_arvalid),
    .axil_arready(axil_arready),
    .axil_araddr(axil_araddr),
    .axil_rvalid(axil_rvalid),
    .axil_rready(axil_rready),
    .axil_rdata(axil_rdata),
    .axil_rresp(axil_rresp)
  );

  // test state
  string test_name;
  int seed;
  random_source random;
  random_source payload_random;
  int errors = 0;
  longint cycle = 0;
  longint axi_cycle = 0;
  logic finished = 1'b0;
  logic trace_on = 1'b0;
  logic verbose = 1'b0;

  // stimulus knobs
  int state_valid_percent = 100;
  int op_valid_percent = 100;
  int state_ready_percent = 100;
  int out_ready_percent = 100;
  logic [7:0] state_ready_hold_low = 8'h00;
  logic [7:0] out_ready_hold_low = 8'h00;
  int bready_percent = 100;
  int rready_percent = 100;

  // queues of the running traffic
  typedef struct {
    longint accepted;
    int tokens;
  } flight_t;

  state_beat_t state_queue[TILES][$];
  logic [127:0] expected_state[TILES][$];
  int expected_group[TILES][$];
  int expected_beat[TILES][$];
  logic [31:0] expected_output[TILES][$];
  operand_beat_t operand_queue[$];
  flight_t in_flight[TILES][$];
  logic presented[TILES];
  logic state_out_waiting[TILES];
  logic [127:0] state_out_held[TILES];
  logic out_waiting[TILES];
  logic [31:0] out_held[TILES];
  longint last_ready_low[TILES];
  int last_group[TILES];
  int accepted_in_group[TILES];
  int group_base = 0;
  int group_tokens[MAX_GROUPS];
  longint first_accept[TILES][MAX_GROUPS];
  realtime first_accept_time[TILES][MAX_GROUPS];
  longint last_progress = 0;

  // measurements
  longint state_out_total = 0;
  longint state_out_history[$];
  int latency_low[5];
  int latency_high[5];
  int latency_checked = 0;
  longint operand_beats_sent = 0;

  // reset bookkeeping: edges at which the synchronizer input is first low and first high again
  int core_reset_cycles_left = 0;
  logic core_reset_with_axi = 1'b0;
  longint core_assert_edge = -100;
  longint core_release_edge = -100;
  logic core_flush_pending = 1'b0;
  int axi_reset_cycles_left = 0;
  longint axi_assert_edge = -100;
  longint axi_release_edge = -100;
  int core_resets_done = 0;
  int axi_resets_done = 0;

  // lane clock gates: CTRL clock_gate_enable as the tiles see it, and the edges at which each
  // tile's lanes must run for the state beats accepted for it
  typedef struct {
    longint first_edge;
    longint last_edge;
  } edge_window_t;

  // A beat accepted at edge A arrives at its tile after edge A+1 and issues after edge A+2, so
  // the lanes load it at edge A+3 and run its last token's loop trip to edge A+2+4K, one edge
  // later for the second half.
  localparam int LANE_RUN_FIRST = 3;
  localparam int LANE_RUN_TRIP = 4;
  // the last state beat leaves the cluster before the lanes finish its output sums
  localparam int LANE_QUIET_EDGES = 12;
  localparam longint NEVER = 64'h0FFF_FFFF_FFFF;

  logic lane_checks_on = 1'b0;
  logic gate_setting = 1'b1;
  logic gate_pending = 1'b1;
  logic ctrl_write_busy = 1'b0;
  longint gate_settled_edge = 0;
  longint tile_quiet_since[TILES];
  edge_window_t lane_run_windows[TILES][$];
  int lane_rises_seen[TILES][LANE_SLOTS];
  longint lane_edges_running[3] = '{0, 0, 0};
  longint lane_edges_stopped = 0;
  longint room_misses_seen[TILES];

  task automatic report_error(string message);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("ERROR [%0d] cycle %0d: %s", errors, cycle, message);
    end
  endtask

  // clocks: axi_clk rises with every other rising edge of clk
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.8333;
    end
    clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axi_clk = !axi_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  initial begin
    scan_clk = 1'b0;
    forever begin
      #5.0;
      scan_clk = !scan_clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge axi_clk) begin
    axi_cycle <= axi_cycle + 1;
  end

  // core domain: drivers, monitors and checks, all at the falling edge
  function automatic logic in_core_reset_window(longint from_offset, longint to_offset);
    longint release_edge;
    release_edge = (core_release_edge >= core_assert_edge) ? core_release_edge : 64'h0FFF_FFFF_FFFF;
    return cycle >= core_assert_edge + from_offset && cycle <= release_edge + to_offset;
  endfunction

  task automatic flush_traffic();
    for (int k = 0; k < TILES; k++) begin
      state_queue[k].delete();
      expected_state[k].delete();
      expected_group[k].delete();
      expected_beat[k].delete();
      expected_output[k].delete();
      in_flight[k].delete();
      presented[k] = 1'b0;
      state_out_waiting[k] = 1'b0;
      out_waiting[k] = 1'b0;
      state_in_valid[k] = 1'b0;
      state_in_taken[k] = 1'b0;
      lane_run_windows[k].delete();
    end
    operand_queue.delete();
    op_valid = 1'b0;
    op_taken = 1'b0;
    reset_output_tracking();
  endtask

  // Each lane clock must rise at every edge while a beat of its tile is in the lanes, while the
  // tile is in reset and while clock gating is off, and at no edge once the tile has been idle
  // for LANE_QUIET_EDGES edges with clock gating on. CTRL writes and resets leave the setting
  // open for a few edges.
  task automatic check_lane_clocks();
    logic busy;
    logic in_reset;
    logic setting_known;
    logic rose;
    if (!axi_rst_n || axi_reset_cycles_left > 0) begin
      gate_setting = 1'b1;
      gate_settled_edge = cycle + 16;
    end
    in_reset = cycle >= core_assert_edge + 5 && (core_release_edge < core_assert_edge || cycle <= core_release_edge + 2);
    setting_known = cycle >= gate_settled_edge && !in_core_reset_window(-1, LANE_QUIET_EDGES);
    for (int k = 0; k < TILES; k++) begin
      busy = 1'b0;
      for (int i = lane_run_windows[k].size() - 1; i >= 0; i--) begin
        if (lane_run_windows[k][i].last_edge < cycle) begin
          lane_run_windows[k].delete(i);
        end else if (lane_run_windows[k][i].first_edge <= cycle) begin
          busy = 1'b1;
        end
      end
      if (in_flight[k].size() > 0 || busy || in_core_reset_window(-1, 0)) begin
        tile_quiet_since[k] = cycle;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (!lane_probe_found[k * LANE_SLOTS + lane]) continue;
        rose = lane_clock_rises[k * LANE_SLOTS + lane] != lane_rises_seen[k][lane];
        lane_rises_seen[k][lane] = lane_clock_rises[k * LANE_SLOTS + lane];
        if (!lane_checks_on) continue;
        if (busy || in_reset || (setting_known && !gate_setting)) begin
          if (!rose) begin
            if (busy) report_error($sformatf("tile %0d lane %0d clock stopped at edge %0d with the lane busy", k, lane, cycle));
            else if (in_reset) report_error($sformatf("tile %0d lane %0d clock stopped at edge %0d in reset", k, lane, cycle));
            else report_error($sformatf("tile %0d lane %0d clock stopped at edge %0d with clock gating off", k, lane, cycle));
          end
          lane_edges_running[busy ? 0 : in_reset ? 1 : 2]++;
        end else if (setting_known && gate_setting && cycle - tile_quiet_since[k] >= LANE_QUIET_EDGES) begin
          if (rose) begin
            report_error($sformatf("tile %0d lane %0d clock runs at edge %0d, idle since edge %0d with clock gating on", k, lane, cycle, tile_quiet_since[k]));
          end
          lane_edges_stopped++;
        end
      end
    end
  endtask

  // Both rooms of a tile must be 0 in every cycle after an edge at which the tile's reset was
  // low. The room probe checks them at the next edge.
  task automatic check_rooms();
    for (int k = 0; k < TILES; k++) begin
      if (!room_probe_found[k] || room_reset_misses[k] == room_misses_seen[k]) continue;
      report_error($sformatf("tile %0d operand rooms pair %b queue %b in a cycle after a reset edge", k, room_last_miss[k][1], room_last_miss[k][0]));
      room_misses_seen[k] = room_reset_misses[k];
    end
  endtask

  // inputs change at the falling edge, so a transfer seen here completes at the next rising edge
  task automatic core_step();
    state_beat_t beat;
    logic [127:0] got_state;
    logic [31:0] got_output;
    flight_t flight;
    int latency;
    int limit;

    if (trace_on) $display("TRACE %0d in v%b r%b d%h out v%b r%b d%h op v%b r%b k%h", cycle, state_in_valid[0], state_in_ready[0], state_in_data[31:0], state_out_valid[0], state_out_ready[0], state_out_data[31:0], op_valid, op_ready, op_kind);
    check_lane_clocks();
    check_rooms();

    // beats that left at the last rising edge
    for (int k = 0; k < TILES; k++) begin
      if (state_in_taken[k]) begin
        state_in_valid[k] = 1'b0;
        state_in_taken[k] = 1'b0;
      end
    end
    if (op_taken) begin
      op_valid = 1'b0;
      op_taken = 1'b0;
    end

    // reset: flush what the reset discards, then the readies and valids must stay low
    if (core_flush_pending && cycle >= core_assert_edge + 3) begin
      flush_traffic();
      core_flush_pending = 1'b0;
    end
    // The third synchronizer stage lets the logic run from the fourth edge that samples the port
    // high, and the readies stay low until then.
    if (in_core_reset_window(2, 2)) begin
      if (state_in_ready !== 8'h00 || op_ready !== 1'b0) begin
        report_error($sformatf("ready high in core reset: state_in_ready %b op_ready %b", state_in_ready, op_ready));
      end
    end
    if (in_core_reset_window(3, 2)) begin
      if (state_out_valid !== 8'h00 || out_valid !== 8'h00) begin
        report_error($sformatf("valid high in core reset: state_out_valid %b out_valid %b", state_out_valid, out_valid));
      end
    end

    // inputs for the next rising edge
    for (int k = 0; k < TILES; k++) begin
      if (!state_in_valid[k] && state_queue[k].size() > 0 && random.chance(state_valid_percent)) begin
        state_in_valid[k] = 1'b1;
        state_in_data[128 * k +: 128] = state_queue[k][0].data;
      end
      if (!state_in_valid[k]) begin
        state_in_data[128 * k +: 128] = payload_random.bits128();
      end
      state_out_ready[k] = !state_ready_hold_low[k] && random.chance(state_ready_percent);
      out_ready[k] = !out_ready_hold_low[k] && random.chance(out_ready_percent);
    end
    if (!op_valid && operand_queue.size() > 0 && random.chance(op_valid_percent)) begin
      op_valid = 1'b1;
      op_kind = operand_queue[0].kind;
      op_dest = operand_queue[0].dest;
      op_data = operand_queue[0].data;
    end
    if (!op_valid) begin
      op_kind = 4'(payload_random.bits32());
      op_dest = 8'(payload_random.bits32());
      op_data = payload_random.bits128();
    end

    // transfers at the next rising edge; outputs mean nothing before the power-on reset has acted
    for (int k = 0; k < TILES && cycle >= 4; k++) begin
      // a presented beat or output stays, with its data, until it is taken
      if (!in_core_reset_window(0, 2)) begin
        if (state_out_waiting[k] && (state_out_valid[k] !== 1'b1 || state_out_data[128 * k +: 128] !== state_out_held[k])) begin
          report_error($sformatf("tile %0d state beat %h withdrawn or changed before its transfer: valid %b data %h", k, state_out_held[k], state_out_valid[k], state_out_data[128 * k +: 128]));
        end
        if (out_waiting[k] && (out_valid[k] !== 1'b1 || out_data[32 * k +: 32] !== out_held[k])) begin
          report_error($sformatf("tile %0d output %h withdrawn or changed before its transfer: valid %b data %h", k, out_held[k], out_valid[k], out_data[32 * k +: 32]));
        end
      end
      state_out_waiting[k] = state_out_valid[k] === 1'b1 && !state_out_ready[k];
      state_out_held[k] = state_out_data[128 * k +: 128];
      out_waiting[k] = out_valid[k] === 1'b1 && !out_ready[k];
      out_held[k] = out_data[32 * k +: 32];

      if (state_in_valid[k] && state_in_ready[k]) begin
        beat = state_queue[k].pop_front();
        in_flight[k].push_back('{accepted: cycle, tokens: int'(beat.tokens)});
        lane_run_windows[k].push_back('{first_edge: cycle + 1 + LANE_RUN_FIRST, last_edge: cycle + 1 + LANE_RUN_FIRST + LANE_RUN_TRIP * int'(beat.tokens)});
        accepted_in_group[k]++;
        if (int'(beat.group) != last_group[k]) begin
          last_group[k] = int'(beat.group);
          accepted_in_group[k] = 1;
          first_accept[k][beat.group] = cycle;
          first_accept_time[k][beat.group] = $realtime;
        end
        state_in_taken[k] = 1'b1;
        last_progress = cycle;
      end

      if (state_out_valid[k] && !presented[k]) begin
        presented[k] = 1'b1;
        if (in_flight[k].size() == 0) begin
          report_error($sformatf("tile %0d presents a state beat with none in flight", k));
        end else begin
          flight = in_flight[k][0];
          latency = int'(cycle - flight.accepted);
          limit = 8 + 4 * (flight.tokens - 1);
          if (last_ready_low[k] < flight.accepted) begin
            latency_checked++;
            if (latency < latency_low[flight.tokens]) latency_low[flight.tokens] = latency;
            if (latency > latency_high[flight.tokens]) latency_high[flight.tokens] = latency;
            if (latency > limit) begin
              report_error($sformatf("tile %0d state beat latency %0d cycles at K = %0d, limit %0d (accepted in cycle %0d)", k, latency, flight.tokens, limit, flight.accepted));
            end
          end
        end
      end
      if (!state_out_ready[k]) begin
        last_ready_low[k] = cycle;
      end

      if (state_out_valid[k] && state_out_ready[k]) begin
        got_state = state_out_data[128 * k +: 128];
        if (expected_state[k].size() == 0) begin
          report_error($sformatf("tile %0d unexpected state beat %h", k, got_state));
        end else begin
          if (got_state !== expected_state[k][0]) begin
            report_error($sformatf("tile %0d state beat %0d (group %0d beat %0d, K = %0d) expected %h got %h", k, state_out_count[k], expected_group[k][0], expected_beat[k][0], group_tokens[expected_group[k][0]], expected_state[k][0], got_state));
          end
          void'(expected_state[k].pop_front());
          void'(expected_group[k].pop_front());
          void'(expected_beat[k].pop_front());
        end
        if (in_flight[k].size() > 0) begin
          void'(in_flight[k].pop_front());
        end
        presented[k] = 1'b0;
        state_out_count[k]++;
        state_out_total++;
        last_progress = cycle;
      end

      if (out_valid[k] && out_ready[k]) begin
        got_output = out_data[32 * k +: 32];
        if (expected_output[k].size() == 0) begin
          report_error($sformatf("tile %0d unexpected output %h", k, got_output));
        end else begin
          if (got_output !== expected_output[k][0]) begin
            report_error($sformatf("tile %0d output %0d (group %0d, t %0d, q %0d) expected %h got %h", k, output_count[k], output_group[k], output_index[k] / (4 * LANES), output_index[k] % (4 * LANES), expected_output[k][0], got_output));
          end
          void'(expected_output[k].pop_front());
        end
        output_count[k]++;
        advance_output_index(k);
        last_progress = cycle;
      end
    end
    state_out_history.push_back(state_out_total);

    if (op_valid && op_ready) begin
      void'(operand_queue.pop_front());
      op_taken = 1'b1;
      operand_beats_sent++;
      last_progress = cycle;
    end

    // core reset request
    if (core_reset_cycles_left > 0 && (!core_reset_with_axi || axi_clk)) begin
      if (rst_n) begin
        rst_n = 1'b0;
        core_assert_edge = cycle + 1;
        core_flush_pending = 1'b1;
        if (core_reset_with_axi) begin
          axi_reset_cycles_left = core_reset_cycles_left / 2;
          axi_rst_n = 1'b0;
          axi_assert_edge = axi_cycle + 1;
          core_reset_with_axi = 1'b0;
        end
      end else if (cycle + 1 == core_assert_edge + core_reset_cycles_left) begin
        rst_n = 1'b1;
        core_release_edge = cycle + 1;
        core_reset_cycles_left = 0;
        core_resets_done++;
      end
    end

    // watchdog
    if (!finished && traffic_pending() && cycle - last_progress > WATCHDOG_CYCLES) begin
      report_error($sformatf("watchdog: no transfer for %0d cycles with traffic pending", WATCHDOG_CYCLES));
      dump_pending();
      finish_test();
    end
  endtask

  logic state_in_taken[TILES];
  logic op_taken = 1'b0;

  longint state_out_count[TILES];
  longint output_count[TILES];
  int output_group[TILES];
  int output_index[TILES];
  int output_group_queue[TILES][$];

  task automatic advance_output_index(int k);
    output_index[k]++;
    if (output_group_queue[k].size() > 0 && output_index[k] >= 4 * LANES * group_tokens[output_group_queue[k][0]]) begin
      void'(output_group_queue[k].pop_front());
      output_index[k] = 0;
      output_group[k] = (output_group_queue[k].size() > 0) ? output_group_queue[k][0] : -1;
    end
  endtask

  function automatic logic traffic_pending();
    for (int k = 0; k < TILES; k++) begin
      if (state_queue[k].size() > 0 || expected_state[k].size() > 0 || expected_output[k].size() > 0) begin
        return 1'b1;
      end
    end
    return operand_queue.size() > 0;
  endfunction

  task automatic dump_pending();
    for (int k = 0; k < TILES; k++) begin
      $display("tile %0d: state beats to send %0d, state beats expected %0d, outputs expected %0d, in flight %0d", k, state_queue[k].size(), expected_state[k].size(), expected_output[k].size(), in_flight[k].size());
    end
    $display("operand beats to send %0d, ready state_in %b op %b", operand_queue.size(), state_in_ready, op_ready);
  endtask

  always @(negedge clk) begin
    core_step();
  end

  // AXI4-Lite master, driven and sampled at the first falling edge of clk in each axi_clk cycle
  typedef struct {
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    int address_delay;
    int data_delay;
  } write_command_t;

  typedef struct {
    logic [1:0] response;
    logic [31:0] data;
    longint accepted;
    longint presented;
    longint responded;
  } axi_result_t;

  write_command_t write_commands[$];
  write_command_t current_write;
  logic [11:0] read_commands[$];
  axi_result_t write_results[$];
  axi_result_t read_results[$];
  logic write_busy = 1'b0;
  logic address_done;
  logic data_done;
  int address_wait;
  int data_wait;
  longint write_accepted;
  longint write_presented;
  logic read_busy = 1'b0;
  logic read_address_done;
  longint read_accepted;
  longint read_presented;
  int axi_aborted = 0;
  int axi_wait = 0;

  function automatic logic in_axi_reset_window(longint from_offset, longint to_offset);
    longint release_edge;
    release_edge = (axi_release_edge >= axi_assert_edge) ? axi_release_edge : 64'h0FFF_FFFF_FFFF;
    return axi_cycle >= axi_assert_edge + from_offset && axi_cycle <= release_edge + to_offset;
  endfunction

  task automatic axi_step();
    write_command_t command;
    axi_result_t result;

    // transfers that completed at the last rising edge
    if (address_taken) begin
      axil_awvalid = 1'b0;
      address_taken = 1'b0;
    end
    if (data_taken) begin
      axil_wvalid = 1'b0;
      data_taken = 1'b0;
    end
    if (read_address_taken) begin
      axil_arvalid = 1'b0;
      read_address_taken = 1'b0;
    end

    // reset checks
    if (in_axi_reset_window(2, 2)) begin
      if (axil_awready !== 1'b0 || axil_wready !== 1'b0 || axil_arready !== 1'b0) begin
        report_error($sformatf("AXI ready high in reset: aw %b w %b ar %b", axil_awready, axil_wready, axil_arready));
      end
    end
    if (in_axi_reset_window(3, 2)) begin
      if (axil_bvalid !== 1'b0 || axil_rvalid !== 1'b0) begin
        report_error($sformatf("AXI response valid in reset: b %b r %b", axil_bvalid, axil_rvalid));
      end
    end

    // AXI reset request; transactions in progress are abandoned
    if (axi_reset_cycles_left > 0) begin
      if (axi_rst_n) begin
        axi_rst_n = 1'b0;
        axi_assert_edge = axi_cycle + 1;
      end else if (axi_cycle + 1 == axi_assert_edge + axi_reset_cycles_left) begin
        axi_rst_n = 1'b1;
        axi_release_edge = axi_cycle + 1;
        axi_reset_cycles_left = 0;
        axi_resets_done++;
      end
    end
    if (!axi_rst_n && axi_cycle == axi_assert_edge) begin
      if (write_busy || read_busy) begin
        axi_aborted++;
      end
      write_busy = 1'b0;
      read_busy = 1'b0;
      axil_awvalid = 1'b0;
      axil_wvalid = 1'b0;
      axil_arvalid = 1'b0;
    end

    // time-out
    if (write_busy || read_busy) begin
      axi_wait++;
    end else begin
      axi_wait = 0;
    end
    if (axi_wait > 400) begin
      report_error($sformatf("AXI transaction to %h / %h not answered", axil_awaddr, axil_araddr));
      axi_wait = 0;
      axi_aborted++;
      write_busy = 1'b0;
      read_busy = 1'b0;
      axil_awvalid = 1'b0;
      axil_wvalid = 1'b0;
      axil_arvalid = 1'b0;
    end

    // requests for the next rising edge
    if (!write_busy && write_commands.size() > 0 && axi_rst_n && axi_reset_cycles_left == 0) begin
      command = write_commands.pop_front();
      current_write = command;
      write_busy = 1'b1;
      write_presented = -1;
      address_done = 1'b0;
      data_done = 1'b0;
      address_wait = command.address_delay;
      data_wait = command.data_delay;
      ctrl_write_busy = command.address[11:2] == ADDRESS_CTRL[11:2] && command.strobe[0];
      if (ctrl_write_busy) begin
        gate_pending = command.data[1];
        gate_settled_edge = NEVER;
      end
    end
    if (write_busy) begin
      if (!address_done && !axil_awvalid) begin
        if (address_wait == 0) begin
          axil_awvalid = 1'b1;
          axil_awaddr = current_write.address;
        end else begin
          address_wait--;
        end
      end
      if (!data_done && !axil_wvalid) begin
        if (data_wait == 0) begin
          axil_wvalid = 1'b1;
          axil_wdata = current_write.data;
          axil_wstrb = current_write.strobe;
        end else begin
          data_wait--;
        end
      end
    end
    if (!read_busy && read_commands.size() > 0 && axi_rst_n && axi_reset_cycles_left == 0) begin
      axil_araddr = read_commands.pop_front();
      read_busy = 1'b1;
      read_presented = -1;
      read_address_done = 1'b0;
      axil_arvalid = 1'b1;
    end
    if (!axil_awvalid) axil_awaddr = 12'(payload_random.bits32());
    if (!axil_wvalid) begin
      axil_wdata = payload_random.bits32();
      axil_wstrb = 4'(payload_random.bits32());
    end
    if (!axil_arvalid) axil_araddr = 12'(payload_random.bits32());
    axil_bready = random.chance(bready_percent);
    axil_rready = random.chance(rready_percent);

    // transfers at the next rising edge
    if (axil_awvalid && axil_awready) begin
      address_done = 1'b1;
      address_taken = 1'b1;
      write_accepted = cycle;
    end
    if (axil_wvalid && axil_wready) begin
      data_done = 1'b1;
      data_taken = 1'b1;
      write_accepted = cycle;
    end
    if (axil_bvalid && axi_cycle >= 4) begin
      if (!write_busy || !address_done || !data_done || address_taken || data_taken) begin
        if (!in_axi_reset_window(0, 0) || in_axi_reset_window(3, 2)) begin
          report_error("write response with no write outstanding");
        end
      end else begin
        if (write_presented < 0) begin
          write_presented = cycle;
          if (ctrl_write_busy) begin
            gate_setting = gate_pending;
            gate_settled_edge = cycle + 6;
            ctrl_write_busy = 1'b0;
          end
        end
      end
      if (write_busy && write_presented >= 0 && axil_bready) begin
        result.response = axil_bresp;
        result.data = 32'd0;
        result.accepted = write_accepted;
        result.presented = write_presented;
        result.responded = cycle;
        write_results.push_back(result);
        write_busy = 1'b0;
      end
    end
    if (axil_arvalid && axil_arready) begin
      read_address_done = 1'b1;
      read_address_taken = 1'b1;
      read_accepted = cycle;
    end
    if (axil_rvalid && axi_cycle >= 4) begin
      if (!read_busy || !read_address_done || read_address_taken) begin
        if (!in_axi_reset_window(0, 0) || in_axi_reset_window(3, 2)) begin
          report_error("read response with no read outstanding");
        end
      end else begin
        if (read_presented < 0) read_presented = cycle;
      end
      if (read_busy && read_presented >= 0 && axil_rready) begin
        result.response = axil_rresp;
        result.data = axil_rdata;
        result.accepted = read_accepted;
        result.presented = read_presented;
        result.responded = cycle;
        read_results.push_back(result);
        read_busy = 1'b0;
      end
    end
  endtask

  logic address_taken = 1'b0;
  logic data_taken = 1'b0;
  logic read_address_taken = 1'b0;

  always @(negedge clk) begin
    if (axi_clk) begin
      axi_step();
    end
  end

  // waiting
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_axi_cycles(int count);
    repeat (count) begin
      @(negedge clk);
      while (!axi_clk) @(negedge clk);
    end
  endtask

  task automatic axi_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, logic [1:0] expected_response, int address_delay = 0, int data_delay = 0);
    axi_result_t result;
    axi_write_result(address, data, strobe, expected_response, result, address_delay, data_delay);
  endtask

  task automatic axi_write_result(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, logic [1:0] expected_response, output axi_result_t result, input int address_delay = 0, input int data_delay = 0);
    int aborted;
    result = '{response: 2'bxx, data: 32'd0, accepted: 0, presented: 0, responded: 0};
    aborted = axi_aborted;
    write_commands.push_back('{address: address, data: data, strobe: strobe, address_delay: address_delay, data_delay: data_delay});
    while (write_results.size() == 0 && axi_aborted == aborted) wait_cycles(1);
    if (write_results.size() == 0) begin
      return;
    end
    result = write_results.pop_front();
    if (result.response !== expected_response) begin
      report_error($sformatf("write %h to %h: response %b, expected %b", data, address, result.response, expected_response));
    end
  endtask

  task automatic axi_read(logic [11:0] address, output axi_result_t result);
    int aborted;
    aborted = axi_aborted;
    read_commands.push_back(address);
    result = '{response: 2'bxx, data: 32'hxxxx_xxxx, accepted: 0, presented: 0, responded: 0};
    while (read_results.size() == 0 && axi_aborted == aborted) wait_cycles(1);
    if (read_results.size() > 0) begin
      result = read_results.pop_front();
    end
  endtask

  task automatic start_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, int address_delay = 0, int data_delay = 0);
    write_commands.push_back('{address: address, data: data, strobe: strobe, address_delay: address_delay, data_delay: data_delay});
    while (write_commands.size() > 0) wait_cycles(1);
  endtask

  task automatic start_read(logic [11:0] address);
    read_commands.push_back(address);
    while (read_commands.size() > 0) wait_cycles(1);
  endtask

  task automatic axi_check(logic [11:0] address, logic [31:0] expected, logic [1:0] expected_response = OKAY, logic [31:0] mask = 32'hFFFF_FFFF);
    axi_result_t result;
    axi_read(address, result);
    if (result.response !== expected_response || (result.data & mask) !== (expected & mask)) begin
      report_error($sformatf("read %h: %h response %b, expected %h response %b", address, result.data, result.response, expected, expected_response));
    end
  endtask

  task automatic axi_value(logic [11:0] address, output logic [31:0] value);
    axi_result_t result;
    axi_read(address, result);
    if (result.response !== OKAY) begin
      report_error($sformatf("read %h: response %b", address, result.response));
    end
    value = result.data;
  endtask

  // traffic
  task automatic load_session(session traffic);
    for (int g = 0; g < traffic.plans.size(); g++) begin
      group_tokens[group_base + g] = traffic.plans[g].tokens;
    end
    for (int k = 0; k < TILES; k++) begin
      for (int i = 0; i < traffic.state_beats[k].size(); i++) begin
        state_beat_t beat;
        beat = traffic.state_beats[k][i];
        beat.group = 16'(int'(beat.group) + group_base);
        state_queue[k].push_back(beat);
      end
      for (int i = 0; i < traffic.expected_state[k].size(); i++) begin
        expected_state[k].push_back(traffic.expected_state[k][i]);
        expected_group[k].push_back(group_base + i / BEATS_PER_GROUP);
        expected_beat[k].push_back(i % BEATS_PER_GROUP);
      end
      for (int i = 0; i < traffic.expected_output[k].size(); i++) begin
        expected_output[k].push_back(traffic.expected_output[k][i]);
      end
      for (int g = 0; g < traffic.plans.size(); g++) begin
        output_group_queue[k].push_back(group_base + g);
      end
      if (output_group[k] < 0) begin
        output_group[k] = output_group_queue[k][0];
        output_index[k] = 0;
      end
    end
    for (int i = 0; i < traffic.operands.size(); i++) begin
      operand_queue.push_back(traffic.operands[i]);
    end
    group_base += traffic.plans.size();
    last_progress = cycle;
  endtask

  function automatic session new_session(data_style_t style, int tokens[$]);
    session traffic;
    traffic = new(LANES, random, style);
    foreach (tokens[i]) begin
      void'(traffic.add_group(tokens[i]));
    end
    return traffic;
  endfunction

  task automatic run_traffic(data_style_t style, int tokens[$]);
    session traffic;
    traffic = new_session(style, tokens);
    traffic.build();
    load_session(traffic);
  endtask

  task automatic wait_idle(int limit = 200000);
    longint start;
    start = cycle;
    while (traffic_pending() && cycle - start < limit && !finished) wait_cycles(1);
    if (traffic_pending()) begin
      report_error("traffic did not drain");
      dump_pending();
    end
  endtask

  task automatic reset_output_tracking();
    for (int k = 0; k < TILES; k++) begin
      output_group_queue[k].delete();
      output_group[k] = -1;
      output_index[k] = 0;
      last_group[k] = -1;
    end
  endtask

  // the next session is loaded while the reset is on, so its first beats wait at the ports
  task automatic core_reset(int length, logic with_axi = 1'b0, session next = null);
    core_reset_with_axi = with_axi;
    core_reset_cycles_left = length;
    while (rst_n) wait_cycles(1);
    while (core_flush_pending) wait_cycles(1);
    if (next != null) begin
      load_session(next);
    end
    while (!rst_n || core_reset_cycles_left > 0) wait_cycles(1);
  endtask

  function automatic session built_session(data_style_t style, int tokens[$]);
    session traffic;
    traffic = new_session(style, tokens);
    traffic.build();
    return traffic;
  endfunction

  function automatic longint beats_until(longint at_cycle);
    if (at_cycle < 1) return 0;
    if (at_cycle > state_out_history.size()) return state_out_total;
    return state_out_history[at_cycle - 1];
  endfunction

  task automatic axi_reset(int length);
    axi_reset_cycles_left = length;
    write_commands.delete();
    read_commands.delete();
    while (!axi_rst_n || axi_reset_cycles_left > 0) wait_cycles(1);
    write_results.delete();
    read_results.delete();
  endtask

  // power-on: both resets low from time zero
  task automatic power_on();
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    core_assert_edge = 1;
    axi_assert_edge = 1;
    core_flush_pending = 1'b1;
    core_reset_cycles_left = 8;
    axi_reset_cycles_left = 4;
    wait_cycles(2);
    while (!rst_n || !axi_rst_n) wait_cycles(1);
    wait_cycles(4);
  endtask

  // sustained prefill: K = 1 for two heads, then K = 4 for a head and a group
  task automatic run_workload();
    int tokens[$];
    int k1_groups;
    int k4_groups;
    longint head_cycles;
    longint window_cycles;
    real figure;
    real worst;
    real k1_start_ns;
    real k1_end_ns;
    real k4_start_ns;
    real k4_end_ns;
    int stall;

    k1_groups = 2 * GROUPS_PER_HEAD;
    k4_groups = GROUPS_PER_HEAD + 1;
    for (int g = 0; g < k1_groups; g++) tokens.push_back(1);
    for (int g = 0; g < k4_groups; g++) tokens.push_back(4);
    run_traffic(DATA_WORKLOAD, tokens);
    wait_idle();

    worst = 0.0;
    k1_start_ns = 0.0;
    k1_end_ns = 1.0e30;
    k4_start_ns = 0.0;
    k4_end_ns = 1.0e30;
    for (int k = 0; k < TILES; k++) begin
      // a head takes 2048 K / LANES cycles
      for (int g = 0; g + GROUPS_PER_HEAD < k1_groups; g++) begin
        head_cycles = first_accept[k][g + GROUPS_PER_HEAD] - first_accept[k][g];
        if (head_cycles != 2048 / LANES) begin
          report_error($sformatf("tile %0d K = 1 head from group %0d took %0d cycles, expected %0d", k, g, head_cycles, 2048 / LANES));
        end
      end
      head_cycles = first_accept[k][k1_groups + GROUPS_PER_HEAD] - first_accept[k][k1_groups];
      if (head_cycles != 4 * 2048 / LANES) begin
        report_error($sformatf("tile %0d K = 4 head took %0d cycles, expected %0d", k, head_cycles, 4 * 2048 / LANES));
      end

      // steady windows, away from the start and from the change of K
      window_cycles = first_accept[k][k1_groups - 1] - first_accept[k][1];
      figure = real'(window_cycles) * LANES / real'((k1_groups - 2) * BEATS_PER_GROUP * 4);
      if (figure > worst) worst = figure;
      window_cycles = first_accept[k][k1_groups + k4_groups - 1] - first_accept[k][k1_groups + 1];
      figure = real'(window_cycles) * LANES / real'((k4_groups - 2) * BEATS_PER_GROUP * 4 * 4);
      if (figure > worst) worst = figure;

      // power windows: the steady part of each phase on every tile
      if (first_accept_time[k][1] > k1_start_ns) k1_start_ns = first_accept_time[k][1];
      if (first_accept_time[k][k1_groups - 1] < k1_end_ns) k1_end_ns = first_accept_time[k][k1_groups - 1];
      if (first_accept_time[k][k1_groups + 1] > k4_start_ns) k4_start_ns = first_accept_time[k][k1_groups + 1];
      if (first_accept_time[k][k1_groups + k4_groups - 1] < k4_end_ns) k4_end_ns = first_accept_time[k][k1_groups + k4_groups - 1];

      stall = int'(first_accept[k][k1_groups] - first_accept[k][k1_groups - 1]) - 128;
      if (k == 0) $display("change from K = 1 to K = 4: stall %0d cycles", stall);
    end
    $display("FIGURE lane_cycles_per_update %0.4f", worst);
    $display("FIGURE power_k1_start_ns %0.1f", k1_start_ns);
    $display("FIGURE power_k1_end_ns %0.1f", k1_end_ns);
    $display("FIGURE power_k4_start_ns %0.1f", k4_start_ns);
    $display("FIGURE power_k4_end_ns %0.1f", k4_end_ns);
  endtask

  // stall at each group boundary: first acceptances apart by more than the group's 128 K cycles
  task automatic check_group_periods(int first, int last, logic strict);
    int stall;
    int worst;
    int change_count;
    worst = 0;
    change_count = 0;
    for (int g = first; g < last; g++) begin
      for (int k = 0; k < TILES; k++) begin
        stall = int'(first_accept[k][g + 1] - first_accept[k][g]) - 128 * group_tokens[g];
        if (k == 0 && group_tokens[g] != group_tokens[g + 1]) begin
          $display("change from K = %0d to K = %0d: stall %0d cycles", group_tokens[g], group_tokens[g + 1], stall);
        end
        if (!strict) continue;
        if (group_tokens[g] == group_tokens[g + 1] && stall != 0) begin
          report_error($sformatf("tile %0d group %0d to %0d at K = %0d: stall %0d cycles", k, g, g + 1, group_tokens[g], stall));
        end
        if (group_tokens[g] != group_tokens[g + 1]) begin
          if (stall > worst) worst = stall;
          change_count++;
          if (stall > K_CHANGE_STALL_LIMIT) begin
            report_error($sformatf("tile %0d change from K = %0d to K = %0d: stall %0d cycles, limit %0d", k, group_tokens[g], group_tokens[g + 1], stall, K_CHANGE_STALL_LIMIT));
          end
        end
      end
    end
    if (strict) $display("FIGURE k_change_stall_max %0d", worst);
  endtask

  task automatic run_mixed();
    int tokens[$];
    tokens = '{1, 2, 3, 4, 1, 3, 2, 4, 3, 1, 4, 2, 2, 1, 1};
    run_traffic(DATA_WORKLOAD, tokens);
    wait_idle();
    check_group_periods(0, tokens.size() - 1, 1'b1);
  endtask

  task automatic run_special();
    int tokens[$];
    session traffic;
    group_plan plan;
    int state_classes[4];
    int output_classes[4];
    logic [15:0] half;
    logic [31:0] word;
    for (int g = 0; g < 10; g++) tokens.push_back(random.range(1, 4));
    traffic = new_session(DATA_SPECIAL, tokens);

    // rounding ties, exponents next to the special codes in every field, output cancellation,
    // every count of negative terms and the update sum's leading one at every bit
    for (int g = 0; g < 2; g++) begin
      plan = traffic.add_group(random.range(1, 4));
      plan.special = SPECIAL_TIE_SWEEP;
    end
    for (int g = 0; g < 32; g++) begin
      plan = traffic.add_group(1);
      plan.special = SPECIAL_LIMIT_SWEEP;
    end
    for (int g = 0; g < 2; g++) begin
      plan = traffic.add_group(random.range(1, 4));
      plan.special = SPECIAL_CANCEL_SWEEP;
    end
    for (int g = 0; g < 2; g++) begin
      plan = traffic.add_group((g == 0) ? 1 : random.range(2, 4));
      plan.special = SPECIAL_SIGN_SWEEP;
    end
    for (int g = 0; g < 2; g++) begin
      plan = traffic.add_group((g == 0) ? 1 : random.range(2, 4));
      plan.special = SPECIAL_LEADING_SWEEP;
    end
    traffic.build();

    // classes of the expected results: NaN, infinity, zero, negative zero
    state_classes = '{0, 0, 0, 0};
    output_classes = '{0, 0, 0, 0};
    for (int k = 0; k < TILES; k++) begin
      foreach (traffic.expected_state[k][i]) begin
        for (int e = 0; e < 8; e++) begin
          half = traffic.expected_state[k][i][16 * e +: 16];
          if (half == BF16_NAN) state_classes[0]++;
          if (half[14:0] == 15'h7F80) state_classes[1]++;
          if (half[14:0] == 15'h0000) state_classes[2]++;
          if (half == 16'h8000) state_classes[3]++;
        end
      end
      foreach (traffic.expected_output[k][i]) begin
        word = traffic.expected_output[k][i];
        if (word == FP32_NAN) output_classes[0]++;
        if (word[30:0] == 31'h7F80_0000) output_classes[1]++;
        if (word[30:0] == 31'h0000_0000) output_classes[2]++;
        if (word == 32'h8000_0000) output_classes[3]++;
      end
    end
    $display("state halves expected: NaN %0d, infinity %0d, zero %0d, negative zero %0d", state_classes[0], state_classes[1], state_classes[2], state_classes[3]);
    $display("outputs expected: NaN %0d, infinity %0d, zero %0d, negative zero %0d", output_classes[0], output_classes[1], output_classes[2], output_classes[3]);

    load_session(traffic);
    wait_idle();
  endtask

  task automatic background_reads(int count);
    axi_result_t result;
    logic [11:0] address;
    for (int i = 0; i < count && !finished; i++) begin
      case (random.range(0, 3))
        0: address = ADDRESS_ID;
        1: address = ADDRESS_BUSY;
        2: address = ADDRESS_CYCLE_COUNT;
        default: address = ADDRESS_ERROR;
      endcase
      axi_read(address, result);
      if (result.response !== OKAY) report_error($sformatf("read %h: response %b", address, result.response));
      if (address == ADDRESS_ID && result.data !== ID_VALUE) report_error($sformatf("ID read %h", result.data));
      if (address == ADDRESS_ERROR && result.data !== 32'd0) report_error($sformatf("ERROR read %h with no error sent", result.data));
      wait_cycles(random.range(0, 40));
    end
  endtask

  function automatic void shuffle_tiles(ref int order[TILES]);
    int other;
    int swap;
    for (int k = 0; k < TILES; k++) order[k] = k;
    for (int k = TILES - 1; k > 0; k--) begin
      other = random.range(0, k);
      swap = order[k];
      order[k] = order[other];
      order[other] = swap;
    end
  endfunction

  // one long hold for the latency check, then short ones on every other tile
  task automatic hold_state_outputs(int order[TILES]);
    int length;
    wait_cycles(300);
    for (int i = 0; i < TILES && !finished; i++) begin
      length = (i == 0) ? 1500 : random.range(20, 300);
      state_ready_hold_low = 8'(1 << order[i]);
      $display("holding state_out_ready of tile %0d low for %0d cycles", order[i], length);
      wait_cycles(length);
      state_ready_hold_low = 8'h00;
      wait_cycles(random.range(20, 200));
    end
  endtask

  // Outputs of the previous group stay in the collection, so pair 31 of this group must wait
  // for the release. The hold ends once pair 30 has been accepted and pair 31 could follow.
  task automatic hold_token_outputs(logic [7:0] tiles, int group);
    logic waiting;
    waiting = 1'b1;
    while (waiting && !finished && traffic_pending()) begin
      waiting = 1'b0;
      for (int k = 0; k < TILES; k++) begin
        if (tiles[k] && last_group[k] < group) waiting = 1'b1;
      end
      wait_cycles(1);
    end
    out_ready_hold_low = tiles;
    $display("holding out_ready of tiles %b low across the start of group %0d", tiles, group);
    waiting = 1'b1;
    while (waiting && !finished && traffic_pending()) begin
      waiting = 1'b0;
      for (int k = 0; k < TILES; k++) begin
        if (tiles[k] && last_group[k] == group && accepted_in_group[k] < BEATS_PER_GROUP - BEATS_PER_GROUP / 32) waiting = 1'b1;
      end
      wait_cycles(1);
    end
    wait_cycles(64);
    out_ready_hold_low = 8'h00;
  endtask

  // Every tile's state_out_ready falls for one to three cycles at each offset of one to eight
  // cycles after one of its beats leaves, over groups of every K with the streams full.
  task automatic sweep_ready_phases();
    int offset_left[TILES];
    int low_left[TILES];
    int round[TILES];
    longint seen[TILES];
    for (int k = 0; k < TILES; k++) begin
      offset_left[k] = 0;
      low_left[k] = 0;
      round[k] = 0;
      seen[k] = state_out_count[k];
    end
    while (traffic_pending() && !finished) begin
      for (int k = 0; k < TILES; k++) begin
        if (low_left[k] > 0) begin
          low_left[k]--;
          if (low_left[k] == 0) state_ready_hold_low[k] = 1'b0;
        end else if (offset_left[k] > 0) begin
          offset_left[k]--;
          if (offset_left[k] == 0) begin
            state_ready_hold_low[k] = 1'b1;
            low_left[k] = 1 + (round[k] / 8) % 3;
            round[k]++;
          end
        end else if (state_out_count[k] != seen[k]) begin
          seen[k] = state_out_count[k];
          offset_left[k] = 1 + (round[k] + k) % 8;
        end
      end
      wait_cycles(1);
    end
    state_ready_hold_low = 8'h00;
    $display("state_out_ready phase sweep: %0d low phases on tile 0", round[0]);
  endtask

  // random valid and ready everywhere, pair streams split between tiles, every tile held in turn
  // A sender that breaks rule 3 of the operand order. Request and column beats of group g+2
  // sent just after the last pair beat of group g find both column banks in use, so they wait
  // in the tile's input queue until group g releases its bank, and the beats behind them wait
  // in the distributor. Every beat must still reach its tile exactly once, so the results stay
  // those of the model.
  task automatic run_queue_room();
    session traffic;
    session next;
    int tokens[$];
    int tile;
    logic [31:0] value;
    axi_write(ADDRESS_CTRL, 32'h0000_0003, 4'hF, OKAY);
    tile = random.range(0, TILES - 1);

    // An early group has the K of the group that it overtakes, so that the tiles count that
    // group's pair beats against the right K. K = 3 brings five beats a tile at two lanes, one
    // more than the queue holds.
    tokens = '{3, 3, 3, 3, 3, 4, 4, 4, 4};
    traffic = new(LANES, random, DATA_WORKLOAD);
    foreach (tokens[g]) void'(traffic.add_group(tokens[g]));

    // one tile back to back, three tiles round robin, two tiles one after the other, every
    // tile round robin and one after the other, and one tile again
    traffic.plans[2].early_tiles = 8'(1 << tile);
    traffic.plans[3].early_tiles = 8'((1 << ((tile + 1) % TILES)) | (1 << ((tile + 4) % TILES)) | (1 << ((tile + 6) % TILES)));
    traffic.plans[4].early_tiles = 8'((1 << ((tile + 3) % TILES)) | (1 << ((tile + 5) % TILES)));
    traffic.plans[4].side_by_tile = 1'b1;
    traffic.plans[6].early_tiles = 8'hFF;
    traffic.plans[7].early_tiles = 8'hFF;
    traffic.plans[7].side_by_tile = 1'b1;
    traffic.plans[8].early_tiles = 8'(1 << ((tile + 2) % TILES));
    for (int g = 2; g < tokens.size(); g++) traffic.plans[g].early_after = 32 * tokens[g - 2];
    traffic.build();
    load_session(traffic);
    wait_idle();

    // Sent ahead of group g's last pair beats, they hold group g's own pair beats back and
    // the cluster stalls. A core reset must clear it, and the cluster then runs as before.
    tokens = '{4, 4, 4};
    traffic = new(LANES, random, DATA_WORKLOAD);
    foreach (tokens[g]) void'(traffic.add_group(tokens[g]));
    traffic.plans[2].early_tiles = 8'(1 << tile);
    traffic.plans[2].early_after = 32 * tokens[0] - 16;
    traffic.build();
    load_session(traffic);
    while (traffic_pending() && cycle - last_progress < 200) wait_cycles(1);
    $display("rule 3 broken ahead of the last pair beats: %0d operand beats left to send, op_ready %b", operand_queue.size(), op_ready);
    tokens = '{4, 1, 2};
    next = built_session(DATA_WORKLOAD, tokens);
    core_reset(4, 1'b0, next);
    wait_idle();
    axi_check(ADDRESS_ERROR, 32'h0000_0000);
    axi_check(ADDRESS_BUSY, 32'h0000_0000);
    axi_value(ADDRESS_BEAT_COUNT, value);
    if (value != 32'(tokens.size() * BEATS_PER_GROUP * TILES)) report_error($sformatf("BEAT_COUNT %0d after the core reset, expected %0d", value, tokens.size() * BEATS_PER_GROUP * TILES));
  endtask

  // Rule 4 at its limit. Each group's request and column beats go three to a gap among the
  // previous group's pair beats, in every gap or just ahead of the last beat of each pair, in
  // the first gaps that rule 3 allows or in the last ones, one tile at a time or three tiles a
  // gap. Every group must start 128 K cycles after the one before.
  task automatic run_dense_order();
    localparam int K4_GROUPS = 9;
    localparam int K1_GROUPS = 9;
    session traffic;
    group_plan plan;
    int first;
    longint window_cycles;
    real figure;
    real worst;
    traffic = new(LANES, random, DATA_WORKLOAD);
    for (int g = 0; g < K4_GROUPS + K1_GROUPS; g++) begin
      plan = traffic.add_group((g < K4_GROUPS) ? 4 : 1);
      plan.side_placement = side_placement_t'(1 + g % 4);
      plan.side_by_tile = 1'((g / 4) % 2);
    end
    traffic.build();
    first = group_base;
    load_session(traffic);
    wait_idle();
    check_group_periods(first, first + K4_GROUPS + K1_GROUPS - 1, 1'b1);
    for (int g = 1; g < K4_GROUPS + K1_GROUPS; g++) begin
      $display("dense group %0d K = %0d, %s, %s: start %0d cycles after the group before", g, traffic.plans[g].tokens, traffic.plans[g].side_placement.name(), traffic.plans[g].side_by_tile ? "tile by tile" : "round robin", first_accept[0][first + g] - first_accept[0][first + g - 1]);
    end

    worst = 0.0;
    for (int k = 0; k < TILES; k++) begin
      window_cycles = first_accept[k][first + K4_GROUPS - 1] - first_accept[k][first + 1];
      figure = real'(window_cycles) * LANES / real'((K4_GROUPS - 2) * BEATS_PER_GROUP * 4 * 4);
      if (figure > worst) worst = figure;
      window_cycles = first_accept[k][first + K4_GROUPS + K1_GROUPS - 1] - first_accept[k][first + K4_GROUPS + 1];
      figure = real'(window_cycles) * LANES / real'((K1_GROUPS - 2) * BEATS_PER_GROUP * 4);
      if (figure > worst) worst = figure;
    end
    $display("FIGURE dense_lane_cycles_per_update %0.4f", worst);
    if (worst > 1.0) report_error($sformatf("%0.4f lane cycles an update with dense request and column beats, expected 1", worst));
  endtask

  task automatic run_stalls();
    session traffic;
    group_plan plan;
    int order[TILES];
    int first_group;
    logic [7:0] mask;
    state_valid_percent = 60;
    op_valid_percent = 70;
    state_ready_percent = 75;
    out_ready_percent = 60;
    bready_percent = 50;
    rready_percent = 50;
    traffic = new(LANES, random, DATA_WORKLOAD);
    for (int g = 0; g < 10; g++) begin
      plan = traffic.add_group((g >= 1 && g <= 5) ? 4 : random.range(1, 4));
      if (random.chance(40)) begin
        mask = 8'(random.bits32());
        if (mask != 8'h00 && mask != 8'hFF) begin
          plan.pair_parts = '{mask, ~mask};
        end
      end
      plan.share_columns = random.chance(40);
    end
    traffic.build();
    first_group = group_base;
    load_session(traffic);
    shuffle_tiles(order);
    fork
      background_reads(40);
      hold_state_outputs(order);
      begin
        shuffle_tiles(order);
        for (int i = 0; i < TILES / 2; i++) begin
          hold_token_outputs(8'((1 << order[2 * i]) | (1 << order[2 * i + 1])), first_group + 2 + i);
        end
      end
    join
    wait_idle();

    // short low phases of state_out_ready against full streams
    state_valid_percent = 100;
    op_valid_percent = 100;
    state_ready_percent = 100;
    out_ready_percent = 100;
    run_traffic(DATA_WORKLOAD, '{1, 2, 3, 4, 1});
    sweep_ready_phases();
    wait_idle();
  endtask

  // A clear acts at the clk edge after the axi_clk edge at which its bvalid rises, and a read
  // returns the count of the last clk cycle before the edge at which its rvalid rises.
  task automatic check_cycle_count(axi_result_t result, longint clear_edges[$]);
    longint last_clear;
    longint expected;
    last_clear = -1;
    foreach (clear_edges[i]) begin
      if (clear_edges[i] <= result.presented - 1) last_clear = clear_edges[i];
    end
    expected = result.presented - 1 - last_clear;
    if (result.response !== OKAY || result.data !== 32'(expected)) begin
      report_error($sformatf("CYCLE_COUNT %0d read at the edge of cycle %0d, expected %0d after the clear at the edge of cycle %0d", result.data, result.presented, expected, last_clear));
    end
  endtask

  // registers, strobes, responses, collisions and error flags
  task automatic run_registers();
    axi_result_t result;
    axi_result_t read_result;
    axi_result_t clear_result;
    axi_result_t stop_result;
    session traffic;
    group_plan plan;
    logic [31:0] value;
    logic [31:0] second;
    longint clear_edges[$];
    longint count_before;
    longint count_after;
    int tokens[$];

    // identity, reset values, unmapped addresses
    axi_check(ADDRESS_ID, ID_VALUE);
    axi_check(ADDRESS_CTRL, 32'h0000_0002);
    axi_check(ADDRESS_COUNT_CLEAR, 32'h0000_0000);
    axi_check(ADDRESS_ERROR, 32'h0000_0000);
    axi_check(ADDRESS_BUSY, 32'h0000_0000);
    axi_check(ADDRESS_BEAT_COUNT, 32'h0000_0000);
    axi_check(ADDRESS_CYCLE_COUNT, 32'h0000_0000);
    for (int i = 0; i < 6; i++) begin
      logic [11:0] unmapped[6];
      unmapped = '{12'h01C, 12'h020, 12'h040, 12'h100, 12'h804, 12'hFFC};
      axi_check(unmapped[i], 32'h0000_0000, SLVERR);
      axi_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, SLVERR);
    end
    axi_check(ADDRESS_CTRL, 32'h0000_0002);

    // read-only registers ignore writes
    axi_write(ADDRESS_ID, 32'h1234_5678, 4'hF, OKAY);
    axi_write(ADDRESS_BUSY, 32'hFFFF_FFFF, 4'hF, OKAY);
    axi_write(ADDRESS_BEAT_COUNT, 32'hFFFF_FFFF, 4'hF, OKAY);
    axi_write(ADDRESS_CYCLE_COUNT, 32'hFFFF_FFFF, 4'hF, OKAY);
    axi_check(ADDRESS_ID, ID_VALUE);
    axi_check(ADDRESS_BEAT_COUNT, 32'h0000_0000);
    axi_check(ADDRESS_CYCLE_COUNT, 32'h0000_0000);

    // CTRL fields and byte strobes, AW before W and W before AW
    axi_write(ADDRESS_CTRL, 32'hFFFF_FFFC, 4'hF, OKAY);
    axi_check(ADDRESS_CTRL, 32'h0000_0000);
    axi_write(ADDRESS_CTRL, 32'h0000_0003, 4'h0, OKAY);
    axi_check(ADDRESS_CTRL, 32'h0000_0000);
    axi_write(ADDRESS_CTRL, 32'h0000_0003, 4'hE, OKAY);
    axi_check(ADDRESS_CTRL, 32'h0000_0000);
    axi_write(ADDRESS_CTRL, 32'h0000_0002, 4'h1, OKAY, 0, 5);
    axi_check(ADDRESS_CTRL, 32'h0000_0002);
    axi_write(ADDRESS_CTRL, 32'hFFFF_FFFF, 4'h1, OKAY, 6, 0);
    axi_check(ADDRESS_CTRL, 32'h0000_0003);
    axi_write(ADDRESS_CTRL, 32'h0000_0002, 4'hF, OKAY, 3, 1);
    axi_check(ADDRESS_CTRL, 32'h0000_0002);

    // counting: clear, count beats of a session, stop, compare
    axi_write(ADDRESS_CTRL, 32'h0000_0003, 4'hF, OKAY);
    axi_write_result(ADDRESS_COUNT_CLEAR, 32'h0000_0001, 4'h1, OKAY, clear_result);
    count_before = state_out_total;
    tokens = '{2, 2, 2};
    traffic = new_session(DATA_WORKLOAD, tokens);
    plan = traffic.plans[1];
    plan.kind_error_tiles = 8'h05;
    plan.pair_parts = '{8'h0F, 8'hF0};
    plan = traffic.plans[2];
    plan.format_error_tiles = 8'h82;
    traffic.build();
    load_session(traffic);
    wait_cycles(200);
    axi_value(ADDRESS_BUSY, value);
    if (value !== 8'hFF) report_error($sformatf("BUSY %h during traffic, expected ff", value));
    wait_idle();
    wait_cycles(20);
    axi_check(ADDRESS_BUSY, 32'h0000_0000);
    axi_write_result(ADDRESS_CTRL, 32'h0000_0002, 4'hF, OKAY, stop_result);
    wait_cycles(10);
    axi_check(ADDRESS_BEAT_COUNT, 32'(state_out_total - count_before));
    axi_value(ADDRESS_CYCLE_COUNT, value);
    wait_cycles(50);
    axi_check(ADDRESS_CYCLE_COUNT, value);
    if (value < 32'(stop_result.accepted - clear_result.responded) || value > 32'(stop_result.responded - clear_result.accepted + 8)) begin
      report_error($sformatf("CYCLE_COUNT %0d, counting from cycle %0d..%0d to %0d..%0d", value, clear_result.accepted, clear_result.responded, stop_result.accepted, stop_result.responded));
    end

    // error flags and write-one-to-clear by byte
    axi_check(ADDRESS_ERROR, 32'h0000_8205);
    axi_write(ADDRESS_ERROR, 32'hFFFF_FFFF, 4'h2, OKAY);
    axi_check(ADDRESS_ERROR, 32'h0000_0005);
    axi_write(ADDRESS_ERROR, 32'h0000_0001, 4'h1, OKAY);
    axi_check(ADDRESS_ERROR, 32'h0000_0004);
    axi_write(ADDRESS_ERROR, 32'h0000_0004, 4'h2, OKAY);
    axi_check(ADDRESS_ERROR, 32'h0000_0004);
    axi_write(ADDRESS_ERROR, 32'h0000_FFFF, 4'hF, OKAY);
    axi_check(ADDRESS_ERROR, 32'h0000_0000);

    // COUNT_CLEAR needs its strobe
    axi_value(ADDRESS_BEAT_COUNT, value);
    axi_write(ADDRESS_COUNT_CLEAR, 32'h0000_0001, 4'hE, OKAY);
    axi_write(ADDRESS_COUNT_CLEAR, 32'h0000_0000, 4'hF, OKAY);
    axi_check(ADDRESS_BEAT_COUNT, value);
    axi_write(ADDRESS_COUNT_CLEAR, 32'h0000_0001, 4'h1, OKAY);
    axi_check(ADDRESS_BEAT_COUNT, 32'h0000_0000);
    axi_check(ADDRESS_CYCLE_COUNT, 32'h0000_0000);

    // exact cycle of each clear while counting, read at once and a few cycles later
    axi_write(ADDRESS_CTRL, 32'h0000_0001, 4'hF, OKAY);
    axi_write_result(ADDRESS_COUNT_CLEAR, 32'h0000_0001, 4'h1, OKAY, clear_result);
    clear_edges = '{clear_result.presented + 1};
    for (int i = 0; i < 12; i++) begin
      wait_axi_cycles(i % 3);
      write_commands.push_back('{address: ADDRESS_COUNT_CLEAR, data: 32'h1, strobe: 4'h1, address_delay: i % 2, data_delay: (i / 2) % 3});
      read_commands.push_back(ADDRESS_CYCLE_COUNT);
      while (write_results.size() == 0 || read_results.size() == 0) wait_cycles(1);
      clear_edges.push_back(write_results.pop_front().presented + 1);
      wait_axi_cycles(i % 4);
      read_commands.push_back(ADDRESS_CYCLE_COUNT);
      while (read_results.size() < 2) wait_cycles(1);
      while (read_results.size() > 0) begin
        read_result = read_results.pop_front();
        check_cycle_count(read_result, clear_edges);
      end
    end
    axi_write(ADDRESS_CTRL, 32'h0000_0002, 4'hF, OKAY);

    // read and write of CTRL in one cycle: the read returns the old value
    for (int i = 0; i < 4; i++) begin
      logic [31:0] old_value;
      logic [31:0] new_value;
      old_value = (i % 2 == 0) ? 32'h2 : 32'h1;
      new_value = (i % 2 == 0) ? 32'h1 : 32'h2;
      wait_axi_cycles(1);
      write_commands.push_back('{address: ADDRESS_CTRL, data: new_value, strobe: 4'hF, address_delay: 0, data_delay: 0});
      read_commands.push_back(ADDRESS_CTRL);
      while (write_results.size() == 0 || read_results.size() == 0) wait_cycles(1);
      result = write_results.pop_front();
      read_result = read_results.pop_front();
      if (read_result.accepted <= result.accepted && read_result.data !== old_value) begin
        report_error($sformatf("CTRL read with a write in the same cycle returned %h, expected %h", read_result.data, old_value));
      end
      if (read_result.accepted != result.accepted) begin
        $display("note: collision attempt %0d read accepted in cycle %0d, write in %0d", i, read_result.accepted, result.accepted);
      end
      axi_check(ADDRESS_CTRL, new_value);
    end

    // counters clear while counting, with beats flowing
    axi_write(ADDRESS_CTRL, 32'h0000_0003, 4'hF, OKAY);
    tokens = '{1, 1, 1, 1};
    run_traffic(DATA_WORKLOAD, tokens);
    wait_cycles(300);
    write_commands.push_back('{address: ADDRESS_COUNT_CLEAR, data: 32'h1, strobe: 4'h1, address_delay: 0, data_delay: 0});
    while (write_results.size() == 0) wait_cycles(1);
    result = write_results.pop_front();
    axi_read(ADDRESS_CYCLE_COUNT, read_result);
    if (read_result.data > 32'(read_result.responded - result.accepted + 4) || read_result.data < 32'(read_result.accepted - result.responded)) begin
      report_error($sformatf("CYCLE_COUNT %0d after a clear: write accepted in cycle %0d, response %0d, read %0d to %0d", read_result.data, result.accepted, result.responded, read_result.accepted, read_result.responded));
    end
    wait_idle();
    wait_cycles(10);
    axi_write(ADDRESS_CTRL, 32'h0000_0002, 4'hF, OKAY);
    wait_cycles(10);
    axi_value(ADDRESS_BEAT_COUNT, value);
    count_before = beats_until(result.accepted);
    count_after = beats_until(result.responded);
    if (value > 32'(state_out_total - count_before) || value < 32'(state_out_total - count_after - 8)) begin
      report_error($sformatf("BEAT_COUNT %0d after a clear while counting, expected between %0d and %0d", value, state_out_total - count_after, state_out_total - count_before));
    end

    // errors that keep arriving around their clear stay set
    tokens = '{1};
    traffic = new_session(DATA_WORKLOAD, tokens);
    traffic.build();
    for (int i = 0; i < 40; i++) begin
      traffic.operands.push_back('{kind: 4'h3, dest: 8'h10, data: '0});
    end
    load_session(traffic);
    wait_cycles(30);
    axi_write(ADDRESS_ERROR, 32'h0000_FFFF, 4'hF, OKAY);
    wait_idle();
    wait_cycles(20);
    axi_check(ADDRESS_ERROR, 32'h0000_1000);
    axi_write(ADDRESS_ERROR, 32'h0000_1000, 4'h2, OKAY);
    axi_check(ADDRESS_ERROR, 32'h0000_0000);
    axi_check(ADDRESS_CTRL, 32'h0000_0002);

    // lane clock gating turned off and on while beats are in the lanes, then idle in each setting
    tokens = '{4, 1, 3};
    run_traffic(DATA_WORKLOAD, tokens);
    for (int i = 0; i < 6; i++) begin
      wait_cycles(random.range(20, 120));
      axi_write(ADDRESS_CTRL, (i % 2 == 0) ? 32'h0000_0000 : 32'h0000_0002, 4'hF, OKAY);
    end
    wait_idle();
    for (int i = 0; i < 2; i++) begin
      wait_cycles(40);
      axi_write(ADDRESS_CTRL, (i % 2 == 0) ? 32'h0000_0000 : 32'h0000_0002, 4'hF, OKAY);
    end
    wait_cycles(40);
    axi_check(ADDRESS_CTRL, 32'h0000_0002);
  endtask

  // each reset alone in mid-traffic, an access in the first cycle after it
  task automatic run_core_reset();
    int tokens[$];
    logic [31:0] value;
    session next;
    axi_write(ADDRESS_CTRL, 32'h0000_0001, 4'hF, OKAY);
    for (int round = 0; round < 3; round++) begin
      tokens = '{random.range(1, 4), random.range(1, 4), random.range(1, 4)};
      run_traffic(DATA_WORKLOAD, tokens);
      wait_cycles(random.range(100, 900));
      tokens = '{random.range(1, 4)};
      next = built_session(DATA_WORKLOAD, tokens);
      core_reset(4, 1'b0, next);
      wait_idle();
      axi_check(ADDRESS_CTRL, 32'h0000_0001);
    end

    // reads of core registers during a long reset give reset values
    tokens = '{2, 2};
    session_with_errors(tokens);
    wait_cycles(150);
    axi_value(ADDRESS_ERROR, value);
    if (value !== 32'h0000_2100) report_error($sformatf("ERROR %h before the reset, expected 2100", value));
    axi_value(ADDRESS_BUSY, value);
    if (value !== 32'h0000_00FF) report_error($sformatf("BUSY %h before the reset, expected ff", value));
    core_reset_cycles_left = 80;
    wait_cycles(20);
    axi_check(ADDRESS_ERROR, 32'h0000_0000);
    axi_check(ADDRESS_BUSY, 32'h0000_0000);
    axi_check(ADDRESS_BEAT_COUNT, 32'h0000_0000);
    axi_check(ADDRESS_CYCLE_COUNT, 32'h0000_0000);
    axi_check(ADDRESS_CTRL, 32'h0000_0001);
    tokens = '{1, 3};
    run_traffic(DATA_WORKLOAD, tokens);
    while (!rst_n || core_reset_cycles_left > 0) wait_cycles(1);
    wait_idle();
    axi_check(ADDRESS_ERROR, 32'h0000_0000);
    axi_value(ADDRESS_CYCLE_COUNT, value);
    if (value == 32'd0) report_error("CYCLE_COUNT does not count after the core reset");
    axi_value(ADDRESS_BEAT_COUNT, value);
    if (value != 32'(2 * BEATS_PER_GROUP * TILES)) report_error($sformatf("BEAT_COUNT %0d after the core reset, expected %0d", value, 2 * BEATS_PER_GROUP * TILES));
  endtask

  task automatic session_with_errors(int tokens[$]);
    session traffic;
    group_plan plan;
    traffic = new_session(DATA_WORKLOAD, tokens);
    plan = traffic.plans[0];
    plan.format_error_tiles = 8'h21;
    traffic.build();
    load_session(traffic);
  endtask

  task automatic run_axi_reset();
    int tokens[$];
    logic [31:0] value;
    tokens = '{1, 2, 4, 3, 1};
    run_traffic(DATA_WORKLOAD, tokens);
    for (int round = 0; round < 4 && traffic_pending(); round++) begin
      axi_write(ADDRESS_CTRL, 32'h0000_0001, 4'hF, OKAY);

      // a write and a read in progress when the reset comes
      start_write(ADDRESS_CTRL, 32'h3, 4'hF, round, 2 - round % 3);
      start_read(ADDRESS_CYCLE_COUNT);
      wait_axi_cycles(round);
      axi_reset(4);
      axi_check(ADDRESS_CTRL, 32'h0000_0002);
      axi_value(ADDRESS_CYCLE_COUNT, value);
      wait_cycles(40);
      axi_check(ADDRESS_CYCLE_COUNT, value);
      wait_cycles(random.range(50, 400));
    end
    wait_idle();

    // accesses waiting at the ports while the reset is on
    for (int i = 0; i < 3; i++) begin
      axi_reset_cycles_left = 4 + i;
      read_commands.push_back(ADDRESS_ID);
      write_commands.push_back('{address: ADDRESS_CTRL, data: 32'h1, strobe: 4'hF, address_delay: 0, data_delay: i});
      while (write_results.size() == 0 || read_results.size() == 0) wait_cycles(1);
      if (read_results[0].data !== ID_VALUE || read_results[0].response !== OKAY) report_error($sformatf("ID read %h after the reset", read_results[0].data));
      if (read_results[0].accepted > 2 * axi_release_edge + 8) report_error("first read after the AXI reset accepted late");
      read_results.delete();
      write_results.delete();
      axi_check(ADDRESS_CTRL, 32'h0000_0001);
    end
  endtask

  task automatic run_both_resets();
    int tokens[$];
    session next;
    for (int round = 0; round < 2; round++) begin
      tokens = '{random.range(1, 4), random.range(1, 4)};
      run_traffic(DATA_WORKLOAD, tokens);
      axi_write(ADDRESS_CTRL, 32'h0000_0003, 4'hF, OKAY);
      wait_cycles(random.range(100, 500));
      tokens = '{random.range(1, 4)};
      next = built_session(DATA_WORKLOAD, tokens);
      start_read(ADDRESS_BEAT_COUNT);
      start_write(ADDRESS_ERROR, 32'hFFFF, 4'h3, 1, 0);
      core_reset(8, 1'b1, next);
      while (!axi_rst_n || axi_reset_cycles_left > 0) wait_cycles(1);
      write_commands.delete();
      read_commands.delete();
      write_results.delete();
      read_results.delete();
      axi_check(ADDRESS_CTRL, 32'h0000_0002);
      wait_idle();
      axi_check(ADDRESS_ERROR, 32'h0000_0000);
      axi_check(ADDRESS_BEAT_COUNT, 32'h0000_0000);
    end
  endtask

  task automatic send_format_errors(logic [7:0] tiles);
    operand_queue.push_back('{kind: 4'h3, dest: tiles, data: '0});
    while (operand_queue.size() > 0) wait_cycles(1);
    wait_cycles(8);
  endtask

  task automatic start_transfer(int kind);
    case (kind)
      0: start_write(ADDRESS_COUNT_CLEAR, 32'h1, 4'h1);
      1: start_write(ADDRESS_ERROR, 32'hFFFF, 4'h3);
      2: start_write(ADDRESS_CTRL, 32'h0, 4'h1);
      default: start_read(ADDRESS_CYCLE_COUNT);
    endcase
  endtask

  task automatic set_error_flags();
    send_format_errors(8'h21);
    wait_cycles(20);
    axi_check(ADDRESS_ERROR, 32'h0000_2100);
  endtask

  // resets in each cycle of a transfer between the two clocks
  task automatic run_crossing();
    logic [31:0] value;
    for (int kind = 0; kind < 4; kind++) begin
      for (int offset = 0; offset < 8; offset++) begin
        if (verbose) $display("crossing: transfer %0d offset %0d at cycle %0d", kind, offset, cycle);
        axi_write(ADDRESS_CTRL, 32'h0000_0001, 4'hF, OKAY);
        set_error_flags();

        // the transfer, with a core reset starting at the offset
        start_transfer(kind);
        wait_cycles(offset);
        core_reset(4);
        while (write_results.size() == 0 && read_results.size() == 0) wait_cycles(1);
        if (write_results.size() > 0 && write_results[0].response !== OKAY) report_error("write across a core reset failed");
        if (read_results.size() > 0 && read_results[0].response !== OKAY) report_error("read across a core reset failed");
        write_results.delete();
        read_results.delete();
        wait_cycles(8);
        axi_value(ADDRESS_ERROR, value);
        if (value !== 32'h0000_0000) report_error($sformatf("ERROR %h after a core reset, transfer %0d offset %0d", value, kind, offset));
        axi_value(ADDRESS_CTRL, value);
        if (value !== ((kind == 2) ? 32'h0 : 32'h1)) report_error($sformatf("CTRL %h after a core reset, transfer %0d offset %0d", value, kind, offset));
        axi_value(ADDRESS_CYCLE_COUNT, value);
        if ((kind == 2) != (value == 32'd0)) report_error($sformatf("CYCLE_COUNT %0d after a core reset, transfer %0d offset %0d", value, kind, offset));

        // the same transfer with an AXI reset starting at the offset
        axi_write(ADDRESS_CTRL, 32'h0000_0001, 4'hF, OKAY);
        set_error_flags();
        start_transfer(kind);
        wait_cycles(offset);
        axi_reset(4);
        axi_value(ADDRESS_CTRL, value);
        if (value !== 32'h0000_0002) report_error($sformatf("CTRL %h after an AXI reset, transfer %0d offset %0d", value, kind, offset));
        axi_value(ADDRESS_ERROR, value);
        if (value !== 32'h0000_2100 && !(kind == 1 && value === 32'h0000_0000)) report_error($sformatf("ERROR %h after an AXI reset, transfer %0d offset %0d", value, kind, offset));
        axi_value(ADDRESS_CYCLE_COUNT, value);
        wait_cycles(30);
        axi_check(ADDRESS_CYCLE_COUNT, value);

        // both directions still work afterwards
        axi_write(ADDRESS_ERROR, 32'h0000_FFFF, 4'h3, OKAY);
        axi_check(ADDRESS_ERROR, 32'h0000_0000);
        axi_write(ADDRESS_COUNT_CLEAR, 32'h1, 4'h1, OKAY);
        axi_check(ADDRESS_CYCLE_COUNT, 32'h0000_0000);
      end
    end
  endtask

  function automatic int lane_probes();
    int count;
    count = 0;
    for (int k = 0; k < TILES; k++) begin
      for (int lane = 0; lane < LANE_SLOTS; lane++) count += int'(lane_probe_found[k * LANE_SLOTS + lane]);
    end
    return count;
  endfunction

  function automatic int room_probes();
    int count;
    count = 0;
    for (int k = 0; k < TILES; k++) count += int'(room_probe_found[k]);
    return count;
  endfunction

  function automatic longint room_edges();
    longint edges;
    edges = 0;
    for (int k = 0; k < TILES; k++) edges += room_reset_edges[k];
    return edges;
  endfunction

  task automatic finish_test();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    for (int k = 0; k < TILES; k++) begin
      if (state_queue[k].size() > 0 || expected_state[k].size() > 0 || expected_output[k].size() > 0) begin
        report_error($sformatf("tile %0d left %0d state beats unsent, %0d state beats and %0d outputs not seen", k, state_queue[k].size(), expected_state[k].size(), expected_output[k].size()));
      end
    end
    for (int tokens = 1; tokens <= 4; tokens++) begin
      if (latency_high[tokens] > 0) begin
        $display("state beat latency at K = %0d: %0d to %0d cycles", tokens, latency_low[tokens], latency_high[tokens]);
      end
    end
    $display("state beats checked %0d, latencies checked %0d, operand beats %0d, core resets %0d, AXI resets %0d", state_out_total, latency_checked, operand_beats_sent, core_resets_done, axi_resets_done);
    // runs beside the bench that bind the probe ask for it, so that a probe bound to no cell shows
    if ($test$plusargs("lane_probe") && lane_probes() != TILES * LANES) begin
      report_error($sformatf("%0d lane clock probes found, expected %0d", lane_probes(), TILES * LANES));
    end
    $display("lane clock probes %0d; edges checked: %0d running busy, %0d in reset, %0d with gating off, %0d stopped idle", lane_probes(), lane_edges_running[0], lane_edges_running[1], lane_edges_running[2], lane_edges_stopped);
    check_rooms();
    if ($test$plusargs("room_probe") && room_probes() != TILES) begin
      report_error($sformatf("%0d operand room probes found, expected %0d", room_probes(), TILES));
    end
    if ($test$plusargs("room_probe") && room_edges() == 0) begin
      report_error("the operand room probes saw no edge after a reset edge");
    end
    $display("operand room probes %0d; edges checked after a reset edge: %0d", room_probes(), room_edges());
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors", errors);
    end
    $finish;
  endtask

  // watchdog on simulated time
  initial begin
    #(80000.0);
    report_error("time limit");
    finish_test();
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    trace_on = $test$plusargs("trace");
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random = new(seed);
    payload_random = new(seed + 7919);
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.8333;
    end
    for (int tokens = 0; tokens <= 4; tokens++) begin
      latency_low[tokens] = 1000;
      latency_high[tokens] = 0;
    end
    for (int k = 0; k < TILES; k++) begin
      state_out_count[k] = 0;
      output_count[k] = 0;
      last_ready_low[k] = -1;
      state_in_taken[k] = 1'b0;
      state_out_waiting[k] = 1'b0;
      out_waiting[k] = 1'b0;
      tile_quiet_since[k] = 0;
      for (int lane = 0; lane < LANE_SLOTS; lane++) lane_rises_seen[k][lane] = 0;
    end
    reset_output_tracking();
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    state_in_valid = '0;
    state_in_data = '0;
    state_out_ready = '0;
    op_valid = 1'b0;
    op_kind = '0;
    op_dest = '0;
    op_data = '0;
    out_ready = '0;
    axil_awvalid = 1'b0;
    axil_awaddr = '0;
    axil_wvalid = 1'b0;
    axil_wdata = '0;
    axil_wstrb = '0;
    axil_bready = 1'b0;
    axil_arvalid = 1'b0;
    axil_araddr = '0;
    axil_rready = 1'b0;
    $display("test %s seed %0d period %0.4f ns LANES %0d", test_name, seed, period_ns, LANES);

    power_on();
    lane_checks_on = 1'b1;
    case (test_name)
      "workload": run_workload();
      "mixed": run_mixed();
      "special": run_special();
      "stalls": run_stalls();
      "registers": run_registers();
      "core_reset": run_core_reset();
      "axi_reset": run_axi_reset();
      "both_resets": run_both_resets();
      "crossing": run_crossing();
      "queue_room": run_queue_room();
      "dense_order": run_dense_order();
      default: report_error($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(20);
    finish_test();
  end

endmodule
