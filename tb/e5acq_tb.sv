module e5acq_tb;

  import acq_pkg::*;
  import acq_model_pkg::*;

  localparam real PCLK_PERIOD = 10.0;
  localparam int APB_WAIT_LIMIT = 10;
  localparam int APB_HANG_LIMIT = 200;
  // a request registered at a pclk edge is answered at the fourth pclk edge after it, because the core takes it
  // within that cycle and the answer passes two synchronizer flops and the ready flop
  localparam int ANSWER_EDGES = 4;
  localparam int STATUS_HISTORY = 1024;

  localparam bit [11:0] ADDR_CTRL = 12'h000;
  localparam bit [11:0] ADDR_STATUS = 12'h004;
  localparam bit [11:0] ADDR_CONFIG = 12'h008;
  localparam bit [11:0] ADDR_TAG = 12'h00C;
  localparam bit [11:0] ADDR_PILOT_A = 12'h100;
  localparam bit [11:0] ADDR_PILOT_B = 12'h110;
  localparam bit [11:0] ADDR_SYMBOL = 12'h200;
  localparam int REGISTER_COUNT = 28;
  localparam int SWEEP_RESET_CYCLES = 40;
  localparam int POWER_UP_EDGES = 4;
  localparam int CORE = 0;
  localparam int APB = 1;
  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;

  // a reset input that changes this close to an edge may or may not be taken at that edge
  localparam real RESET_WINDOW = 0.05;

  typedef enum int {IDLE, ARMED, RUN, TAIL, REPORT} pass_state_t;
  typedef enum int {OUT_OF_RESET, EITHER, IN_RESET} reset_phase_t;

  real period_ns = 1.0;
  real pclk_phase = 3.137;
  string test = "workload";
  string current_test = "workload";
  int seed = 1;
  bit short_run = 0;
  int errors = 0;

  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 0;
  logic presetn = 0;
  logic cor_valid = 0;
  logic cor_ready;
  logic [255:0] cor_data = '0;
  logic pk_valid;
  logic pk_ready = 0;
  logic [63:0] pk_data;
  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  e5acq dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .cor_valid   (cor_valid),
    .cor_ready   (cor_ready),
    .cor_data    (cor_data),
    .pk_valid    (pk_valid),
    .pk_ready    (pk_ready),
    .pk_data     (pk_data),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // With +port_digest the run ends with a digest of the functional outputs at every clock edge, so that two
  // copies of the design can be compared run for run. The scan outputs are left out, because they show internal
  // state.
  bit port_digest = 0;
  longint unsigned digest = 64'hcbf29ce484222325;
  longint digest_edges = 0;

  function automatic void fold_ports(bit domain);
    bit [103:0] value = {3'b0, domain, cor_ready, pk_valid, pk_data, apb_prdata, apb_pready, apb_pslverr};
    for (int index = 0; index < 13; index++) begin
      digest = (digest ^ longint'(value[index * 8 +: 8])) * 64'h100000001b3;
    end
    digest_edges++;
  endfunction

  always @(posedge clk) begin
    if (port_digest) begin
      fold_ports(0);
    end
  end

  always @(posedge pclk) begin
    if (port_digest) begin
      fold_ports(1);
    end
  end

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    void'($value$plusargs("pclk_phase=%f", pclk_phase));
    #(pclk_phase);
    forever begin
      #(PCLK_PERIOD / 2.0);
      pclk = ~pclk;
    end
  end

  // bench state
  acq_random random = new(1);
  acq_model model = new();
  acq_config shadow = new();
  acq_stimulus stimulus;
  pass_state_t state = IDLE;
  longint edge_count = 0;
  longint watchdog_edges = 400000;
  longint watchdog_base = 0;
  longint report_edge = 0;
  longint first_beat_edge = 0;
  int rank = 0;
  bit [63:0] expected_report[LIST_DEPTH];
  bit [63:0] last_report[LIST_DEPTH];
  bit [63:0] seen_report[LIST_DEPTH];
  bit core_checks = 0;
  bit apb_checks = 0;
  bit abort_pending = 0;
  bit abort_seen = 0;
  longint ready_fell_edge = 0;
  longint valid_fell_edge = 0;
  longint abort_fell_edge = -1;
  longint request_edge = 0;
  longint accept_edge = 0;
  bit sweep_error = 0;
  int passes_done = 0;
  int beats_checked = 0;
  int report_beats_checked = 0;
  int hyp_wins[2] = '{0, 0};
  int last_beats_taken = 0;
  int transfers = 0;
  real min_beats_per_cycle = 1.0e9;
  longint ready_rose_edge = 0;
  longint start_ready_edges = -1;
  longint start_ready_other = -1;
  bit start_ready_clear = 0;
  int seen_count = 0;
  int valid_edges = 0;

  // edges around the entry (-3 to 3) and the release (-4 to 5) at which reset_sweep had a request taken
  bit [6:0] entry_positions[2] = '{0, 0};
  bit [9:0] release_positions[2] = '{0, 0};
  longint sweep_open_entry[$];
  longint sweep_open_release[$];

  // STATUS as the core shows it at each clk edge, -1 where the testbench has no exact value
  longint status_edge[STATUS_HISTORY] = '{default: -1};
  int status_value[STATUS_HISTORY];

  // stream and report drivers
  bit stream_on = 0;
  int stream_index = 0;
  int stream_limit = 0;
  int stream_stop = 0;
  int stream_cached = -1;
  bit [255:0] stream_beat = '0;
  int gap_percent = 0;
  bit gap_bursts = 0;
  bit gap_active = 0;
  int ready_percent = 100;
  bit hold_report = 0;

  // reset inputs, with the earliest and latest edges at which each domain enters and leaves reset
  longint fall_edge[2] = '{-1, -1};
  longint rise_edge[2] = '{-1, -1};
  longint entry_edge[2] = '{-1, -1};
  longint entry_edge_late[2] = '{-1, -1};
  longint release_edge[2] = '{NEVER, NEVER};
  longint release_edge_late[2] = '{NEVER, NEVER};
  real presetn_rise_time = 0.0;
  real reset_change_time = 0.0;
  string reset_change_text = "";
  bit [66:0] outputs_before = '0;
  event reset_changed;

  function automatic void fail(string message);
    errors++;
    $error("[%s] %s", current_test, message);
  endfunction

  // a budget counts from power-up, so a test that follows another in the same run gets the edges used
  // before it on top
  function automatic void set_watchdog(longint edges);
    watchdog_edges = watchdog_base + edges;
  endfunction

  function automatic bit [255:0] garbage();
    return {random.next(), random.next(), random.next(), random.next(), random.next(), random.next(),
            random.next(), random.next()};
  endfunction

  // reset timing
  function automatic real clock_period(int domain);
    return domain == CORE ? period_ns : PCLK_PERIOD;
  endfunction

  function automatic real first_edge_time(int domain);
    return domain == CORE ? period_ns / 2.0 : pclk_phase + PCLK_PERIOD / 2.0;
  endfunction

  // index of the rising edge at time, or of the first one after it, to within 1 ps
  function automatic longint edge_index(int domain, real time_ns);
    return longint'($ceil((time_ns - first_edge_time(domain) - 0.001) / clock_period(domain)));
  endfunction

  function automatic real edge_time(int domain, longint index);
    return first_edge_time(domain) + real'(index) * clock_period(domain);
  endfunction

  function automatic reset_phase_t reset_phase(int domain, longint index);
    if (index <= entry_edge[domain]) begin
      return OUT_OF_RESET;
    end
    if (index <= entry_edge_late[domain]) begin
      return EITHER;
    end
    if (index <= release_edge[domain]) begin
      return IN_RESET;
    end
    if (index <= release_edge_late[domain]) begin
      return EITHER;
    end
    return OUT_OF_RESET;
  endfunction

  function automatic string reset_name(int domain);
    if (domain == CORE) begin
      return "rst_n";
    end
    return "presetn";
  endfunction

  function automatic string reset_text(int domain, longint index);
    string clock = "pclk";
    if (domain == CORE) begin
      clock = "clk";
    end
    if (rise_edge[domain] > fall_edge[domain]) begin
      return $sformatf("%s edge %0d after %s rose", clock, index - rise_edge[domain] + 1, reset_name(domain));
    end
    return $sformatf("%s edge %0d after %s fell", clock, index - fall_edge[domain] + 1, reset_name(domain));
  endfunction

  // edge_count of the clk edge at which the core takes a request registered at the pclk edge at issue_time,
  // the third after it behind the two-flop synchronizer
  // A clk edge a single time step after the pclk edge counts, and one at the same time does not, so the
  // margin is half of the finest step (100 fs) and not the 1 ps of edge_index.
  function automatic longint core_take_edge(real issue_time);
    return edge_index(CORE, issue_time + 0.00105) + 3;
  endfunction

  // the take that the core may make instead of core_take_edge, one edge off where a clk edge lies less than
  // RESET_WINDOW from the pclk edge, and equal to it elsewhere. The simulator counts a clk edge that follows the
  // pclk edge, however close, but a netlist with delays may not. Both ends of the window are excluded, so a clk
  // edge exactly RESET_WINDOW away counts as the simulator counts it. The margins move each end half of the
  // finest step (100 fs) inwards.
  function automatic longint other_take_edge(real issue_time);
    longint take = core_take_edge(issue_time);
    longint early = edge_index(CORE, issue_time - RESET_WINDOW + 0.00105) + 3;
    longint late = edge_index(CORE, issue_time + RESET_WINDOW + 0.00095) + 3;
    return take == early ? late : early;
  endfunction

  // pclk edges to skip from the one at issue_time to the first whose request the core takes clear of the
  // window, none where no edge in reach is clear (at 1.0 ns every pclk edge has the same offset)
  function automatic int clear_issue_skip(real issue_time);
    for (int skip = 0; skip < 40; skip++) begin
      real at = issue_time + real'(skip) * PCLK_PERIOD;
      if (other_take_edge(at) == core_take_edge(at)) begin
        return skip;
      end
    end
    return 0;
  endfunction

  // time step and clock ratio, set before power-up
  real time_step = 0.001;
  bit whole_ratio = 0;
  bit all_in_window = 0;
  int run_side = 0;

  // Where a take lies in the window, the design shows its count only now and then (an answer, a cor_ready rise
  // or a STATUS value that differs between the two). Where every pclk edge has the same offset from clk, the
  // simulation makes the same count at each of them, so the count first shown holds for every other take and a
  // different one fails. The count is kept apart for the two sides of the window, the other take one edge early
  // (side 0) and one edge late (side 1).
  longint window_shift[2] = '{0, 0};
  bit window_known[2] = '{0, 0};

  // The same holds for any two takes whose pclk edges have the same offset from clk, which recurs at other
  // ratios too (every 9 pclk edges at 0.9 ns), so the count shown is also kept for each offset.
  longint offset_shift[longint];
  longint offset_shown_edge[longint];

  // the apb master's take edges for the last transfer, declared ahead of the functions that use them
  longint response_core_edge = -1;
  longint response_other_edge = -1;
  longint response_planned_edge = -1;

  function automatic int window_side(longint planned, longint other);
    return other < planned ? 0 : 1;
  endfunction

  function automatic bit every_edge_in_window();
    return all_in_window;
  endfunction

  // time steps from the clk edge before the issuing pclk edge to that pclk edge, for a take planned at clk edge
  // planned (the first clk edge after the pclk edge is planned - 3)
  function automatic longint window_offset(longint planned);
    real clk_before = edge_time(CORE, planned - 4);
    real issue_time = edge_time(APB, edge_index(APB, clk_before));
    return longint'((issue_time - clk_before) / time_step);
  endfunction

  function automatic string offset_text(longint planned);
    if (every_edge_in_window()) begin
      return "every pclk edge has the same offset";
    end
    return $sformatf("its pclk edge lies %0.1f ps after a clk edge, as before", 1000.0 * time_step * window_offset(planned));
  endfunction

  // the take that the count shown before gives, or -1 where none has been shown at this offset
  function automatic longint window_take(longint planned, longint other);
    longint offset;
    if (planned == other) begin
      return planned;
    end
    offset = window_offset(planned);
    if (offset_shift.exists(offset)) begin
      return planned + offset_shift[offset];
    end
    return -1;
  endfunction

  function automatic void count_shown(longint planned, longint other, longint shown);
    int side = window_side(planned, other);
    longint offset = window_offset(planned);
    longint known_take = window_take(planned, other);
    if (known_take >= 0 && shown != known_take) begin
      fail({$sformatf("request planned for clk edge %0d taken at %0d, yet %s", planned, shown, offset_text(planned)),
            $sformatf(" and the request planned for %0d was taken at %0d", offset_shown_edge[offset],
                      offset_shown_edge[offset] + offset_shift[offset])});
      return;
    end
    if (shown != planned) begin
      $display("- request planned for clk edge %0d taken at %0d, the other count in the window", planned, shown);
    end
    if (!offset_shift.exists(offset)) begin
      offset_shift[offset] = shown - planned;
      offset_shown_edge[offset] = planned;
    end
    if (!window_known[side]) begin
      window_shift[side] = shown - planned;
      window_known[side] = 1;
    end
  endfunction

  // the last transfer's take, where the design has shown which of the two it made
  function automatic void take_shown(longint shown);
    if (response_other_edge != response_core_edge
        && (shown == response_core_edge || shown == response_other_edge)) begin
      count_shown(response_core_edge, response_other_edge, shown);
      response_core_edge = shown;
      response_other_edge = shown;
    end
  endfunction

  // the last transfer's take, where the count shown before gives it
  function automatic void take_known();
    longint known_take = window_take(response_core_edge, response_other_edge);
    if (known_take >= 0) begin
      response_core_edge = known_take;
      response_other_edge = known_take;
    end
  endfunction

  // the count shown for the run's takes where every pclk edge lies in the window, and 0 elsewhere
  function automatic bit count_learned();
    return every_edge_in_window() && window_known[run_side];
  endfunction

  function automatic longint learned_shift();
    return count_learned() ? window_shift[run_side] : 0;
  endfunction

  // Every clock edge must fall on a time step, or the edges worked out here drift from the simulated ones. The
  // clock toggles every half period, so the half period is what must be whole. The ratio is then whole when
  // the pclk period is a whole number of clk periods in steps, and at a whole ratio every pclk edge has the
  // offset of the first.
  function automatic bit whole_steps(real value);
    real steps = value / time_step;
    return steps - real'(longint'(steps)) < 1.0e-6 && real'(longint'(steps)) - steps < 1.0e-6;
  endfunction

  function automatic string check_clocks();
    longint period_steps;
    longint first_take;
    longint first_other;
    string side_text = "";
    time_step = 10.0 ** ($timeprecision + 9);
    if (!whole_steps(period_ns / 2.0)) begin
      return $sformatf("+period_ns=%0g refused: half a period, %0g ps, is not a whole number of %0g ps time steps",
                       period_ns, 500.0 * period_ns, 1000.0 * time_step);
    end
    if (!whole_steps(pclk_phase)) begin
      return $sformatf("+pclk_phase=%0g refused: it is not a whole number of %0g ps time steps", pclk_phase,
                       1000.0 * time_step);
    end
    period_steps = 2 * longint'(period_ns / 2.0 / time_step);
    whole_ratio = longint'(PCLK_PERIOD / time_step) % period_steps == 0;
    first_take = core_take_edge(edge_time(APB, 0));
    first_other = other_take_edge(edge_time(APB, 0));
    all_in_window = whole_ratio && first_other != first_take;
    run_side = window_side(first_take, first_other);
    if (all_in_window && run_side == 0) begin
      side_text = ", every pclk edge in the window, other take early";
    end else if (all_in_window) begin
      side_text = ", every pclk edge in the window, other take late";
    end
    $display("clocks: time step %0g ps, %0.4f clk periods in a pclk period%s", 1000.0 * time_step,
             PCLK_PERIOD / period_ns, side_text);
    return "";
  endfunction

  // clk edges counted up to the setup phase of a transfer whose request is issued at pclk edge issue_index
  function automatic longint setup_count(longint issue_index);
    return edge_index(CORE, edge_time(APB, issue_index - 1) + 1.0 + 0.00105);
  endfunction

  // the pclk edge that issues the request of a transfer whose setup phase began at request_time
  function automatic longint issue_index(real request_time);
    return edge_index(APB, request_time + 0.002);
  endfunction

  // An abort executes one edge after the take, and cor_ready or pk_valid is seen low at the edge after that. An
  // abort in the window is held to the count already shown, and else it shows the count for later takes.
  function automatic bit abort_fell_at(longint fell_edge, longint issue, string what);
    longint planned = core_take_edge(edge_time(APB, issue)) + 1;
    longint other = other_take_edge(edge_time(APB, issue)) + 1;
    longint known_take = window_take(planned - 1, other - 1);
    if (other != planned && known_take >= 0 && fell_edge - 2 != known_take) begin
      fail($sformatf("%s: low from clk edge %0d, the abort issued at pclk edge %0d executes at %0d, %s", what,
                     fell_edge, issue, known_take + 1, {"the count shown before, as ", offset_text(planned - 1)}));
      return 0;
    end
    if (fell_edge - 1 != planned && fell_edge - 1 != other) begin
      fail($sformatf("%s: low from clk edge %0d, the abort issued at pclk edge %0d executes at %0d%s", what,
                     fell_edge, issue, planned, other != planned ? $sformatf(" or %0d", other) : ""));
      return 0;
    end
    if (other != planned) begin
      count_shown(planned - 1, other - 1, fell_edge - 2);
    end
    return 1;
  endfunction

  // 0 served, 1 refused, -1 either, for a request that the core takes at edge_count take_edge
  function automatic int core_answer(longint take_edge);
    case (reset_phase(CORE, take_edge - 1))
      OUT_OF_RESET: return 0;
      IN_RESET: return 1;
      default: return -1;
    endcase
  endfunction

  // A change less than RESET_WINDOW from an edge is in the window and one exactly RESET_WINDOW away is not, as for
  // a request. The margin is half of the finest step (100 fs), far above the error of a difference of two
  // $realtime values.
  function automatic bit near_edge(real distance);
    return distance < RESET_WINDOW - 0.00005;
  endfunction

  // every change of a reset input goes through here
  task automatic drive_reset(int domain, bit value);
    real now = $realtime;
    longint first = edge_index(domain, now);
    real since_edge = now - edge_time(domain, first - 1);
    real to_edge = edge_time(domain, first) - now;
    longint earliest = near_edge(since_edge) ? first - 1 : first;
    longint latest = near_edge(to_edge) ? first + 1 : first;
    real nearest = to_edge < since_edge ? to_edge : since_edge;
    string clock = "clk";
    outputs_before = {cor_ready, pk_valid, pk_data, apb_pready};
    reset_change_time = now;
    reset_change_text = $sformatf("%s %s at %0.3f ns", reset_name(domain), value ? "rose" : "fell", now);
    if (domain == CORE) begin
      rst_n = value;
    end else begin
      presetn = value;
      clock = "pclk";
    end
    if (!value) begin
      fall_edge[domain] = first;
      entry_edge[domain] = earliest + 1;
      entry_edge_late[domain] = latest + 1;
      release_edge[domain] = NEVER;
      release_edge_late[domain] = NEVER;
    end else begin
      rise_edge[domain] = first;
      release_edge[domain] = earliest + 3;
      release_edge_late[domain] = latest + 3;
      if (domain == APB) begin
        presetn_rise_time = now;
      end
    end
    $display("PLAN %s %s: edge %0d, %s %0d to %0d", reset_name(domain), value ? "rise" : "fall", first,
             value ? "release" : "entry", value ? release_edge[domain] : entry_edge[domain],
             value ? release_edge_late[domain] : entry_edge_late[domain]);
    $display("WINDOW %s %s: edge %0d, %0.3f ps from %s edge %0d", reset_name(domain), value ? "rise" : "fall",
             first, 1000.0 * (nearest < 0.0 ? -nearest : nearest), clock, to_edge < since_edge ? first : first - 1);
    -> reset_changed;
  endtask

  // outputs just before a reset input changes and 10 ps after, where their clock has no edge in between
  initial begin
    forever begin
      real changed_at;
      string what;
      bit [66:0] earlier;
      bit [66:0] later;
      @(reset_changed);
      changed_at = reset_change_time;
      what = reset_change_text;
      earlier = outputs_before;
      #0.01;
      later = {cor_ready, pk_valid, pk_data, apb_pready};
      if (core_checks && edge_time(CORE, edge_index(CORE, changed_at)) - changed_at > 0.011
          && later[66:1] !== earlier[66:1]) begin
        fail($sformatf("cor_ready %b pk_valid %b pk_data %h became %b %b %h between clk edges when %s", earlier[66],
                       earlier[65], earlier[64:1], later[66], later[65], later[64:1], what));
      end
      if (apb_checks && edge_time(APB, edge_index(APB, changed_at)) - changed_at > 0.011
          && later[0] !== earlier[0]) begin
        fail($sformatf("apb_pready %b became %b between pclk edges when %s", earlier[0], later[0], what));
      end
    end
  end

  // power-up sequence
  // edges of each clock with its reset low up to the first release, leaving out any within the reset window
  int low_edges[2] = '{0, 0};
  real low_since[2] = '{0.0, 0.0};
  real last_low_edge[2] = '{-1.0, -1.0};
  bit powered_up[2] = '{0, 0};
  int presetn_low_edges = 0;

  function automatic void count_low_edge(int domain, bit reset_low);
    if (!powered_up[domain] && reset_low && !near_edge($realtime - low_since[domain])) begin
      low_edges[domain]++;
      last_low_edge[domain] = $realtime;
    end
  endfunction

  function automatic int low_edges_now(int domain);
    return low_edges[domain] - (near_edge($realtime - last_low_edge[domain]) ? 1 : 0);
  endfunction

  always @(posedge clk) count_low_edge(CORE, !rst_n);
  always @(posedge pclk) count_low_edge(APB, !presetn);

  always @(negedge rst_n) begin
    if (!powered_up[CORE]) begin
      low_since[CORE] = $realtime;
      low_edges[CORE] = 0;
    end
  end

  always @(negedge presetn) begin
    if (!powered_up[APB]) begin
      low_since[APB] = $realtime;
      low_edges[APB] = 0;
    end
  end

  always @(posedge presetn) begin
    if (!powered_up[APB]) begin
      presetn_low_edges = low_edges_now(APB);
      powered_up[APB] = 1;
      if (presetn_low_edges < POWER_UP_EDGES) begin
        fail($sformatf("power-up: presetn released after %0d pclk edges, at least %0d needed", presetn_low_edges,
                       POWER_UP_EDGES));
      end
    end
  end

  always @(posedge rst_n) begin
    int clk_edges;
    int pclk_edges;
    if (!powered_up[CORE]) begin
      clk_edges = low_edges_now(CORE);
      pclk_edges = powered_up[APB] ? presetn_low_edges : low_edges_now(APB);
      powered_up[CORE] = 1;
      if (clk_edges < POWER_UP_EDGES) begin
        fail($sformatf("power-up: rst_n released after %0d clk edges, at least %0d needed", clk_edges,
                       POWER_UP_EDGES));
      end
      if (pclk_edges < POWER_UP_EDGES) begin
        fail($sformatf("power-up: rst_n released after presetn had been low for %0d pclk edges, at least %0d needed",
                       pclk_edges, POWER_UP_EDGES));
      end
    end
  end

  // the core drops its pass, lists and registers when it enters reset
  function automatic void take_core_reset();
    shadow = new();
    rank = 0;
    if (state != ARMED) begin
      state = IDLE;
      model.drop();
    end
  endfunction

  // core outputs in every cycle
  function automatic void check_core_outputs(reset_phase_t phase, longint index);
    if ($isunknown({cor_ready, pk_valid, pk_data})) begin
      fail($sformatf("unknown core output: cor_ready %b pk_valid %b pk_data %h", cor_ready, pk_valid, pk_data));
    end
    if (!pk_valid && pk_data != '0) begin
      fail($sformatf("pk_data %h while pk_valid is low", pk_data));
    end
    if (phase == IN_RESET && (cor_ready || pk_valid)) begin
      fail($sformatf("cor_ready %b pk_valid %b at %s, with the core in reset", cor_ready, pk_valid,
                     reset_text(CORE, index)));
    end
  endfunction

  // status history
  // the value for the state at this edge, before the edge's own transitions; none while armed, because the start
  // executes inside its transfer, and none while an abort is on its way
  function automatic int expected_status();
    if (abort_pending) begin
      return -1;
    end
    case (state)
      IDLE: return 0;
      RUN: return 3;
      TAIL: return 1;
      REPORT: return 5;
      default: return -1;
    endcase
  endfunction

  function automatic void record_status(int value);
    status_edge[edge_count % STATUS_HISTORY] = edge_count;
    status_value[edge_count % STATUS_HISTORY] = value;
  endfunction

  function automatic bit status_at(longint take_at, output bit [31:0] value);
    int slot = int'(take_at % STATUS_HISTORY);
    value = '0;
    if (take_at < 0 || status_edge[slot] != take_at || status_value[slot] < 0) begin
      return 0;
    end
    value = 32'(status_value[slot]);
    return 1;
  endfunction

  function automatic void track_pass();
    bit accepted = cor_valid && cor_ready;
    bit taken = pk_valid && pk_ready;

    // an abort in flight shows where cor_ready or pk_valid is low before its time
    if (abort_pending && !abort_seen) begin
      bit ready_cut = state == RUN && !cor_ready;
      bit report_cut = (state == REPORT || (state == TAIL && edge_count == report_edge)) && !pk_valid;
      if (ready_cut || report_cut) begin
        abort_seen = 1;
        if (ready_cut) begin
          ready_fell_edge = edge_count;
        end else begin
          valid_fell_edge = edge_count;
        end
        if (state == RUN || state == REPORT) begin
          abort_fell_edge = edge_count;
        end
        state = IDLE;
      end
    end

    case (state)
      IDLE: begin
        if (cor_ready) begin
          fail("cor_ready high while idle");
        end
        if (pk_valid) begin
          fail($sformatf("pk_valid high with no report due (%s)", beat_text(pk_data)));
        end
      end
      ARMED: begin
        if (pk_valid) begin
          fail("pk_valid high before the pass started");
        end
        if (cor_ready) begin
          state = RUN;
          ready_rose_edge = edge_count;
          seen_count = 0;
        end
      end
      RUN: begin
        if (!cor_ready) begin
          fail($sformatf("cor_ready low in the dwell after %0d of %0d beats", model.beats_taken, model.total_beats()));
        end
        if (pk_valid) begin
          fail("pk_valid high during the dwell");
        end
      end
      TAIL: begin
        if (cor_ready) begin
          fail($sformatf("cor_ready high at edge n+%0d after the dwell's last beat", edge_count - report_edge + 16));
        end
        if (edge_count < report_edge && pk_valid) begin
          fail($sformatf("pk_valid high at edge n+%0d, expected first at n+16", edge_count - report_edge + 16));
        end
        if (edge_count == report_edge) begin
          if (!pk_valid) begin
            fail("pk_valid low at edge n+16");
          end
          state = REPORT;
          rank = 0;
        end
      end
      REPORT: begin
        if (cor_ready) begin
          fail("cor_ready high during the report");
        end
        if (!pk_valid) begin
          fail($sformatf("pk_valid fell before rank 7 was taken (rank %0d)", rank));
        end
      end
      default: begin
      end
    endcase
    record_status(expected_status());

    if (pk_valid && state == REPORT && pk_data != expected_report[rank]) begin
      fail($sformatf("report beat %0d: expected %s, seen %s", rank, beat_text(expected_report[rank]),
                     beat_text(pk_data)));
    end

    if (accepted) begin
      accept_edge = edge_count;
      if (state == RUN) begin
        model.accept(cor_data);
        beats_checked++;
        if (model.beats_taken == 1) begin
          first_beat_edge = edge_count;
        end
        if (model.done) begin
          real ratio = real'(model.beats_taken) / real'(edge_count - first_beat_edge + 1);
          if (ratio < min_beats_per_cycle) begin
            min_beats_per_cycle = ratio;
          end
          if (model.failure != "") begin
            fail(model.failure);
          end
          expected_report = model.report;
          report_edge = edge_count + 16;
          state = TAIL;
        end
      end else begin
        fail("beat accepted with no dwell running");
      end
    end

    if (taken && state == REPORT) begin
      report_beats_checked++;
      hyp_wins[pk_data[18]]++;
      seen_report[rank] = pk_data;
      seen_count++;
      rank++;
      if (rank == LIST_DEPTH) begin
        last_report = expected_report;
        passes_done++;
        state = IDLE;
      end
    end
  endfunction

  always @(posedge clk) begin
    longint index;
    reset_phase_t phase;
    index = edge_index(CORE, $realtime);
    phase = reset_phase(CORE, index);
    edge_count++;
    if (phase != OUT_OF_RESET) begin
      take_core_reset();
    end
    if (core_checks) begin
      check_core_outputs(phase, index);
      if (pk_valid && pk_ready && pk_data[31]) begin
        last_beats_taken++;
      end
      if (pk_valid) begin
        valid_edges++;
      end
    end
    if (core_checks && phase == OUT_OF_RESET) begin
      track_pass();
    end else begin
      record_status(-1);
    end
    if (edge_count > watchdog_edges) begin
      fail($sformatf("watchdog: no end after %0d clk cycles", edge_count));
      $display("BENCH FAIL watchdog");
      $finish;
    end

    // correlator stream
    if (cor_valid && cor_ready) begin
      stream_index++;
    end
    if (gap_bursts) begin
      if (random.chance(2)) begin
        gap_active = !gap_active;
      end
    end else begin
      gap_active = random.chance(gap_percent);
    end
    if (stream_on && !gap_active && stream_index < stream_stop) begin
      if (stream_index != stream_cached) begin
        stream_beat = stream_index < stream_limit ? stimulus.beat_data(stream_index) : garbage();
        stream_cached = stream_index;
      end
      cor_valid <= 1'b1;
      cor_data <= stream_beat;
    end else begin
      cor_valid <= 1'b0;
      cor_data <= garbage();
    end

    // report backpressure
    pk_ready <= !hold_report && random.chance(ready_percent);
  end

  // apb outputs in every cycle
  always @(posedge pclk) begin
    longint index;
    index = edge_index(APB, $realtime);
    if (apb_checks) begin
      if ($isunknown({apb_pready, apb_pslverr, apb_prdata})) begin
        fail($sformatf("unknown APB output: pready %b pslverr %b prdata %h", apb_pready, apb_pslverr, apb_prdata));
      end
      if (reset_phase(APB, index) == IN_RESET && apb_pready) begin
        fail($sformatf("apb_pready high at %s, with the APB side in reset", reset_text(APB, index)));
      end
      if (!apb_pready && (apb_prdata != '0 || apb_pslverr)) begin
        fail($sformatf("apb_prdata %h apb_pslverr %b without apb_pready", apb_prdata, apb_pslverr));
      end
      if (apb_pready && !(apb_psel && apb_penable)) begin
        fail("apb_pready high outside an access phase");
      end
      if (apb_pready && apb_pwrite && apb_prdata != '0) begin
        fail($sformatf("apb_prdata %h on a write", apb_prdata));
      end
    end
  end

  // apb master
  // inputs change 1 ns after the pclk edge, so that every simulator samples the same values
  // one process does every transfer, because the simulator copies a task's body into each caller
  bit request_pending = 0;
  bit request_write = 0;
  bit request_at_once = 0;
  bit [11:0] request_address = '0;
  bit [31:0] request_data = '0;
  logic [31:0] response_data;
  logic response_error;
  bit response_dropped;
  real request_time;
  real response_time;
  int response_cycles;
  bit response_cor_ready;

  // a transfer is lost at an edge where the apb side is in reset, unless it began after presetn rose
  function automatic bit transfer_dropped(real request_time);
    return reset_phase(APB, edge_index(APB, $realtime)) == IN_RESET && (!presetn || request_time < presetn_rise_time);
  endfunction

  initial begin
    forever begin
      int cycles;
      wait (request_pending);
      cycles = 0;
      response_dropped = 0;
      response_data = '0;
      response_error = 0;
      if (!request_at_once) begin
        @(posedge pclk);
        #1.0;
      end
      apb_psel = 1'b1;
      request_edge = edge_count;
      request_time = $realtime;
      apb_penable = 1'b0;
      apb_pwrite = request_write;
      apb_paddr = request_address;
      apb_pwdata = request_write ? request_data : random.next();
      @(posedge pclk);
      if (transfer_dropped(request_time)) begin
        response_dropped = 1;
      end else begin
        #1.0;
        apb_penable = 1'b1;
        forever begin
          @(posedge pclk);
          cycles++;
          if (apb_pready) begin
            break;
          end
          if (transfer_dropped(request_time)) begin
            response_dropped = 1;
            break;
          end
          if (cycles == APB_HANG_LIMIT) begin
            fail($sformatf("APB %s of %03h never completed", request_write ? "write" : "read", request_address));
            break;
          end
        end
      end
      response_time = $realtime;
      response_cycles = cycles;
      response_cor_ready = cor_ready;
      response_core_edge = -1;
      response_other_edge = -1;
      response_planned_edge = -1;
      if (!response_dropped) begin
        response_core_edge = core_take_edge(response_time - ANSWER_EDGES * PCLK_PERIOD);
        response_other_edge = other_take_edge(response_time - ANSWER_EDGES * PCLK_PERIOD);
        response_planned_edge = response_core_edge;
        transfers++;
        response_data = apb_prdata;
        response_error = apb_pslverr;
        if (cycles > APB_WAIT_LIMIT) begin
          fail($sformatf("APB %s of %03h took %0d access cycles", request_write ? "write" : "read",
                         request_address, cycles));
        end
      end
      #1.0;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = random.next()[0];
      apb_paddr = 12'(random.next());
      apb_pwdata = random.next();
      request_pending = 0;
    end
  end

  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] write_data,
                            input bit at_once, output logic [31:0] read_data, output logic error, output bit dropped);
    request_write = write;
    request_address = address;
    request_data = write_data;
    request_at_once = at_once;
    request_pending = 1;
    wait (!request_pending);
    read_data = response_data;
    error = response_error;
    dropped = response_dropped;
  endtask

  // register expectations
  function automatic bit is_table(bit [11:0] word);
    return (word >= ADDR_PILOT_A && word <= ADDR_PILOT_B + 12'hC) || (word >= ADDR_SYMBOL && word <= ADDR_SYMBOL + 12'h3C);
  endfunction

  function automatic bit [11:0] register_address(int index);
    if (index < 4) begin
      return 12'(4 * index);
    end
    if (index < 12) begin
      return ADDR_PILOT_A + 12'(4 * (index - 4));
    end
    return ADDR_SYMBOL + 12'(4 * (index - 12));
  endfunction

  function automatic bit busy();
    return state != IDLE;
  endfunction

  function automatic void predict_read(bit [11:0] address, output bit [31:0] data, output bit error, output bit known);
    bit [11:0] word = {address[11:2], 2'b00};
    data = '0;
    error = 0;
    known = 1;
    if (word == ADDR_CTRL) begin
      data = '0;
    end else if (word == ADDR_STATUS) begin
      // taken from the history once the core's edge is known
      known = 0;
    end else if (word == ADDR_CONFIG) begin
      data = shadow.config_word();
    end else if (word == ADDR_TAG) begin
      data = shadow.tag;
    end else if (word >= ADDR_PILOT_A && word <= ADDR_PILOT_A + 12'hC) begin
      data = shadow.pilot_word(0, int'(word - ADDR_PILOT_A) / 4);
    end else if (word >= ADDR_PILOT_B && word <= ADDR_PILOT_B + 12'hC) begin
      data = shadow.pilot_word(1, int'(word - ADDR_PILOT_B) / 4);
    end else if (word >= ADDR_SYMBOL && word <= ADDR_SYMBOL + 12'h3C) begin
      data = shadow.symbol_word(int'(word - ADDR_SYMBOL) / 4);
    end else begin
      error = 1;
    end
  endfunction

  function automatic bit predict_write_error(bit [11:0] address, bit [31:0] data);
    bit [11:0] word = {address[11:2], 2'b00};
    if (word == ADDR_CTRL) begin
      return data[0] && !data[1] && busy();
    end
    if (word == ADDR_CONFIG) begin
      return busy() || data[6:0] > 99 || data[14:8] < 2 || data[14:8] > 64;
    end
    if (word == ADDR_TAG || is_table(word)) begin
      return busy();
    end
    return 1;
  endfunction

  function automatic void apply_write(bit [11:0] address, bit [31:0] data);
    bit [11:0] word = {address[11:2], 2'b00};
    if (word == ADDR_CONFIG) begin
      shadow.set_config_word(data);
    end else if (word == ADDR_TAG) begin
      shadow.tag = data;
    end else if (word >= ADDR_PILOT_A && word <= ADDR_PILOT_A + 12'hC) begin
      shadow.set_pilot_word(0, int'(word - ADDR_PILOT_A) / 4, data);
    end else if (word >= ADDR_PILOT_B && word <= ADDR_PILOT_B + 12'hC) begin
      shadow.set_pilot_word(1, int'(word - ADDR_PILOT_B) / 4, data);
    end else if (word >= ADDR_SYMBOL && word <= ADDR_SYMBOL + 12'h3C) begin
      shadow.set_symbol_word(int'(word - ADDR_SYMBOL) / 4, data);
    end
  endfunction

  // force_error: -1 predicts the outcome, 0 or 1 states it
  task automatic write_register(bit [11:0] address, bit [31:0] data, int force_error = -1);
    bit [31:0] read_data;
    bit error;
    bit dropped;
    bit expect_error = force_error < 0 ? predict_write_error(address, data) : force_error[0];
    apb_access(1, address, data, 0, read_data, error, dropped);
    if (error != expect_error) begin
      fail($sformatf("write %03h = %08h in state %s: pslverr %b, expected %b", address, data, state.name(), error,
                     expect_error));
    end
    if (!error && address[11:2] != ADDR_CTRL[11:2]) begin
      apply_write(address, data);
    end
  endtask

  task automatic read_register(bit [11:0] address, int force_error = -1);
    logic [31:0] data;
    logic error;
    bit dropped;
    bit [31:0] expect_data;
    bit expect_error;
    bit known;
    predict_read(address, expect_data, expect_error, known);
    if (force_error >= 0) begin
      expect_error = force_error[0];
    end
    if (expect_error) begin
      expect_data = '0;
      known = 1;
    end
    apb_access(0, address, '0, 0, data, error, dropped);
    if (error !== expect_error) begin
      fail($sformatf("read %03h in state %s: pslverr %b, expected %b", address, state.name(), error, expect_error));
    end else if (!error && address[11:2] == ADDR_STATUS[11:2]) begin
      bit [31:0] other_data;
      bit planned_fits = status_at(response_core_edge, expect_data) && data === expect_data;
      bit other_fits = status_at(response_other_edge, other_data) && data === other_data;
      if (planned_fits != other_fits) begin
        take_shown(other_fits ? response_other_edge : response_core_edge);
      end else begin
        take_known();
      end
      if (!status_at(response_core_edge, expect_data)) begin
        fail($sformatf("STATUS taken at clk edge %0d, where the testbench has no exact value (state %s)",
                       response_core_edge, state.name()));
      end else if (data !== expect_data) begin
        fail($sformatf("STATUS taken at clk edge %0d: %08h, expected %08h", response_core_edge, data, expect_data));
      end
    end else if (known && data !== expect_data) begin
      fail($sformatf("read %03h in state %s: %08h, expected %08h", address, state.name(), data, expect_data));
    end
  endtask

  task automatic read_all_registers();
    for (int index = 0; index < REGISTER_COUNT; index++) begin
      read_register(register_address(index));
    end
  endtask

  task automatic program_config(acq_config cfg);
    write_register(ADDR_CONFIG, cfg.config_word() | (random.next() & 32'hFF00_8080));
    write_register(ADDR_TAG, cfg.tag);
    for (int word = 0; word < 4; word++) begin
      bit [31:0] spare = word == 3 ? random.next() << 4 : '0;
      write_register(ADDR_PILOT_A + 12'(4 * word), cfg.pilot_word(0, word) | spare);
      write_register(ADDR_PILOT_B + 12'(4 * word), cfg.pilot_word(1, word) | spare);
    end
    for (int word = 0; word < 16; word++) begin
      write_register(ADDR_SYMBOL + 12'(4 * word), cfg.symbol_word(word));
    end
  endtask

  // passes
  task automatic begin_stream(acq_stimulus source, int stop_at = -1);
    @(negedge clk);
    stimulus = source;
    stream_index = 0;
    stream_cached = -1;
    stream_limit = BEATS_PER_INTERVAL * shadow.intervals;
    stream_stop = stop_at < 0 ? 1 << 30 : stop_at;
    stream_on = 1;
  endtask

  task automatic stop_stream();
    @(negedge clk);
    stream_on = 0;
  endtask

  task automatic start_pass(acq_stimulus source, int stop_at = -1);
    bit [31:0] data;
    bit error;
    bit dropped;
    bit timed_before = start_ready_edges >= 0;
    begin_stream(source, stop_at);
    model.start(shadow);
    state = ARMED;
    apb_access(1, ADDR_CTRL, 32'h1, 0, data, error, dropped);
    if (error) begin
      fail("start refused while idle");
    end
    if (!cor_ready) begin
      fail("cor_ready low at the end of the start write");
    end

    time_start(timed_before, $sformatf("start write planned for clk edge %0d", response_core_edge));
  endtask

  // The cor_ready rise of a served start, the last transfer. Every start after the first is held to the latency
  // timed so far, which is timed at a take clear of the window or given by the count shown, and else at both takes
  // of the first start.
  function automatic void time_start(bit timed_before, string where);
    if (timed_before && state != ARMED) begin
      check_ready_rise("start", where);
    end
    if (state != ARMED && !start_ready_clear) begin
      longint known_take = window_take(response_core_edge, response_other_edge);
      if (known_take >= 0 || start_ready_edges < 0) begin
        start_ready_edges = ready_rose_edge - (known_take >= 0 ? known_take : response_core_edge);
        start_ready_other = ready_rose_edge - (known_take >= 0 ? known_take : response_other_edge);
        start_ready_clear = known_take >= 0;
      end
    end
  endfunction

  task automatic wait_idle(int limit, string what);
    int cycles = 0;
    while (state != IDLE) begin
      @(negedge clk);
      cycles++;
      if (cycles > limit) begin
        fail($sformatf("%s did not end within %0d cycles (state %s, %0d beats, rank %0d)", what, limit, state.name(),
                       model.beats_taken, rank));
        break;
      end
    end
  endtask

  task automatic wait_beats(int count);
    int cycles = 0;
    while (state inside {ARMED, RUN} && model.beats_taken < count && cycles < 200000) begin
      @(negedge clk);
      cycles++;
    end
    if (model.beats_taken < count) begin
      fail($sformatf("stream stalled at %0d beats, waiting for %0d", model.beats_taken, count));
    end
  endtask

  task automatic wait_report_rank(int taken);
    int cycles = 0;
    while (!(state == REPORT && rank >= taken) && cycles < 200000) begin
      @(negedge clk);
      cycles++;
    end
    if (state != REPORT) begin
      fail($sformatf("no report in progress, waiting for rank %0d", taken));
    end
  endtask

  task automatic run_pass(acq_config cfg, acq_stimulus source);
    int reports = passes_done;
    program_config(cfg);
    start_pass(source);
    wait_idle(BEATS_PER_INTERVAL * cfg.intervals * 20 + 2000, "pass");
    if (passes_done != reports + 1) begin
      fail("pass ended without its report");
    end
  endtask

  // An abort that cuts a running dwell or report is timed from the output that falls. One that lands after the
  // last beat shows only a report that never starts, and the sweeps around the last beat time that on their own.
  task automatic abort_pass(bit [31:0] ctrl_value = 32'h2, string what = "");
    bit [31:0] data;
    bit error;
    bit dropped;
    string output_name = state == REPORT ? "pk_valid" : "cor_ready";
    abort_pending = 1;
    abort_seen = 0;
    abort_fell_edge = -1;
    apb_access(1, ADDR_CTRL, ctrl_value, 0, data, error, dropped);
    if (error) begin
      fail($sformatf("abort %08h refused", ctrl_value));
    end
    if (cor_ready || pk_valid) begin
      fail($sformatf("cor_ready %b pk_valid %b at the end of the abort write", cor_ready, pk_valid));
    end
    if (abort_fell_edge >= 0) begin
      void'(abort_fell_at(abort_fell_edge, issue_index(request_time),
                          what != "" ? what : $sformatf("%s after an abort", output_name)));
    end
    abort_pending = 0;
    state = IDLE;
    model.drop();
    stream_on = 0;
  endtask

  // the first released beat is accepted at edge first_at, the rest follow without a gap
  task automatic release_beats(longint first_at, int count);
    while (edge_count < first_at - 2) begin
      @(negedge clk);
    end
    stream_stop += count;
  endtask

  function automatic void add_random_signals(acq_stimulus source, int count, int low, int high);
    for (int index = 0; index < count; index++) begin
      int bin = random.range(0, BINS - 1);
      int amplitude = random.range(low, high);
      int angle = random.range(0, 7);
      int vector_i = angle < 2 ? amplitude : angle < 4 ? -amplitude : angle < 6 ? amplitude / 2 : -amplitude / 2;
      int vector_q = angle % 2 == 0 ? amplitude / 2 : -amplitude;
      bit transitions = random.chance(30);
      source.add_signal(bin, vector_i, vector_q, transitions, transitions);
    end
  endfunction

  // the report as the design sent it, which must be complete before it is read
  function automatic bit report_complete(string what);
    if (seen_count != LIST_DEPTH) begin
      fail($sformatf("%s: the design sent %0d of %0d report beats", what, seen_count, LIST_DEPTH));
      return 0;
    end
    return 1;
  endfunction

  function automatic bit report_holds(int bin);
    for (int index = 0; index < LIST_DEPTH; index++) begin
      if (int'(seen_report[index][27:19]) == bin) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // resets
  task automatic core_reset(real assert_phase, int cycles, real release_phase);
    @(posedge clk);
    #(assert_phase * period_ns);
    drive_reset(CORE, 0);
    repeat (cycles) @(posedge clk);
    #(release_phase * period_ns);
    drive_reset(CORE, 1);
  endtask

  task automatic power_up();
    repeat (4) @(posedge clk);
    @(negedge clk);
    core_checks = 1;
    // rst_n stays low past these edges too, so that no request from the APB side's unknown
    // start state reaches a core that is already out of reset
    repeat (POWER_UP_EDGES) @(posedge pclk);
    #1.3;
    apb_checks = 1;
    drive_reset(APB, 1);
    #(3.4 * period_ns);
    drive_reset(CORE, 1);
    repeat (2) @(posedge pclk);
  endtask

  // the next transfer's setup phase starts at the first pclk edge after now, inputs 1 ns after it
  task automatic wait_setup_edge();
    real setup_edge = edge_time(APB, edge_index(APB, $realtime + 0.002));
    #(setup_edge + 1.0 - $realtime);
  endtask

  // beat 0 is offered from the rise of rst_n on
  function automatic void stream_from_rise(acq_stimulus source);
    stimulus = source;
    stream_index = 0;
    stream_cached = 0;
    stream_beat = source.beat_data(0);
    stream_limit = BEATS_PER_INTERVAL * shadow.intervals;
    stream_stop = 1 << 30;
    stream_on = 1;
    cor_valid = 1'b1;
    cor_data = stream_beat;
  endfunction

  // start a pass with the reset configuration in the first pclk cycle after rst_n rises
  task automatic restart_after_reset(acq_stimulus source);
    bit [31:0] data;
    bit error;
    bit dropped;
    stream_from_rise(source);
    model.start(shadow);
    state = ARMED;
    wait_setup_edge();
    apb_access(1, ADDR_CTRL, 32'h1, 1, data, error, dropped);
    if (error) begin
      fail("start in the first cycle after the core reset ended with pslverr");
    end
    if (!cor_ready) begin
      fail("cor_ready low at the end of a start written in the first cycle after the core reset");
    end
  endtask

  // sustained workload
  task automatic test_workload();
    int intervals[4] = '{3, 2, 4, 3};
    set_watchdog(60000);
    for (int pass = 0; pass < 4; pass++) begin
      acq_config cfg = satellite_config(5 + 9 * pass, random.range(0, 99), intervals[pass], random.range(3, 6),
                                        random.range(1, 4), seed * 10 + pass);
      acq_stimulus source = new(cfg, seed * 100 + pass, 20);
      add_random_signals(source, 5, 15, 45);
      program_config(cfg);
      start_pass(source);
      if (pass == 1) begin
        read_register(ADDR_STATUS);
        read_register(ADDR_CONFIG);
        read_register(ADDR_SYMBOL + 12'h24);
      end
      wait_idle(BEATS_PER_INTERVAL * cfg.intervals + 1000, "workload pass");
    end
    $display("report beats won by hypothesis 0: %0d, by hypothesis 1: %0d", hyp_wins[0], hyp_wins[1]);
    if (hyp_wins[0] == 0 || hyp_wins[1] == 0) begin
      fail("the workload must report bins of both hypotheses");
    end
    $display("FIGURE beats_per_cycle %0.4f", min_beats_per_cycle);
  endtask

  // input gaps and report backpressure
  task automatic test_gaps();
    set_watchdog(60000);
    for (int pass = 0; pass < 3; pass++) begin
      acq_config cfg = satellite_config(40 + pass, random.range(0, 99), 2, random.range(3, 5), random.range(0, 3),
                                        seed * 10 + pass);
      acq_stimulus source = new(cfg, seed * 100 + pass, 30);
      add_random_signals(source, 4, 20, 40);
      gap_percent = pass == 0 ? 30 : 65;
      gap_bursts = pass == 2;
      ready_percent = pass == 0 ? 40 : 10;
      program_config(cfg);
      start_pass(source);
      repeat (1000) @(negedge clk);
      read_register(ADDR_STATUS);
      wait_idle(40000, "pass with gaps");
    end
  endtask

  // core reset alone
  task automatic test_core_reset();
    // 0.04 and 0.96 keep the change inside the reset window at every period below 1.24875 ns
    real phases[6] = '{0.04, 0.3, 0.5, 0.7, 0.96, 0.5};
    bit [31:0] tags[3] = '{32'hFFFF_FFFF, 32'h0000_4000, 32'h0};
    acq_config cfg;
    acq_stimulus source;
    bit [31:0] data;
    bit error;
    bit dropped;
    set_watchdog(70000);
    for (int step = 0; step < 6; step++) begin
      acq_config reset_config = new();
      acq_stimulus after = new(reset_config, seed + step, 20);
      after.add_signal(8 * step + 3, 30, -20);
      if (step % 2 == 0) begin
        cfg = satellite_config(21 + step, 13 * step, 2, 4, 2, seed + step);
        cfg.tag = step == 4 ? random.next() | 32'h0000_4000 : tags[step / 2];
        source = new(cfg, seed + step, 20);
        add_random_signals(source, 4, 20, 40);
        program_config(cfg);
        start_pass(source);
        ready_percent = 50;
        wait_report_rank(step / 2 + 1);
      end else begin
        wait_beats(step == 1 ? 900 : step == 3 ? 2600 : 4700);
      end
      core_reset(phases[step], 3 + step, phases[(step + 3) % 6]);
      ready_percent = 100;
      if (step % 2 == 0 || step == 5) begin
        restart_after_reset(after);
      end else begin
        stream_from_rise(after);
        wait_setup_edge();
        apb_access(0, ADDR_CONFIG, '0, 1, data, error, dropped);
        if (error || data != CONFIG_RESET) begin
          fail($sformatf("read in the first cycle after the core reset: %08h pslverr %b", data, error));
        end
      end
    end
    wait_idle(6000, "pass after a core reset");

    // apb answers during a long core reset
    @(negedge clk);
    drive_reset(CORE, 0);
    stream_on = 0;
    repeat (2) @(posedge pclk);
    write_register(ADDR_CONFIG, 32'h0000_0305, 1);
    read_register(ADDR_TAG, 1);
    write_register(ADDR_CTRL, 32'h1, 1);
    repeat (3) @(posedge pclk);
    drive_reset(CORE, 1);
    repeat (3) @(posedge pclk);
    read_register(ADDR_CONFIG);
    read_register(ADDR_STATUS);

    sweep_release();
    sweep_release_edge();

    cfg = satellite_config(22, 77, 2, 5, 1, seed + 9);
    source = new(cfg, seed + 9, 25);
    add_random_signals(source, 3, 20, 40);
    run_pass(cfg, source);
  endtask

  // transfers around the rise of rst_n, from 0.43 ns after a pclk edge to just before the next
  task automatic sweep_release();
    int served = 0;
    int refused = 0;
    for (int step = 0; step < 63; step++) begin
      int kind = step % 3;
      int position = step / 3;
      real setup_edge;
      real clk_before;
      bit [31:0] data;
      bit error;
      bit dropped;
      bit [31:0] tag_value = random.next() | 32'h1;
      string where;

      @(posedge pclk);
      #0.4;
      drive_reset(CORE, 0);
      if (position < 20) begin
        #(30.03 + 0.5 * position);
      end else begin
        // the last rise falls between the next pclk edge and the clk edge before it. No clk edge then separates
        // the rise from the start's setup phase, so the start reaches the core soonest after the release, and the
        // 0.5 ns steps miss this gap at a pclk phase where it is shorter.
        setup_edge = edge_time(APB, edge_index(APB, $realtime) + 3);
        clk_before = edge_time(CORE, edge_index(CORE, setup_edge) - 1);
        #((setup_edge + clk_before) / 2.0 - $realtime);
      end
      drive_reset(CORE, 1);
      where = $sformatf("rst_n rose at %0.3f ns, %0.3f ns after a pclk edge", $realtime,
                        $realtime - edge_time(APB, edge_index(APB, $realtime) - 1));

      // psel rises with rst_n, so the setup phase began at the pclk edge before, and the edge at which the core
      // takes the request decides the outcome
      if (kind == 0) begin
        model.start(shadow);
        state = ARMED;
        apb_access(1, ADDR_CTRL, 32'h1, 1, data, error, dropped);
        $display("PLAN release sweep %0d: take %0d", step, response_core_edge);
        if (!error && cor_ready) begin
          check_ready_rise("start raised as rst_n rose", where);
        end
        check_release_answer("start raised as rst_n rose", error, where);
        if (error) begin
          refused++;
          if (state != ARMED || cor_ready) begin
            fail($sformatf("start raised as rst_n rose ended with pslverr and started the pass, %s", where));
          end
          state = IDLE;
          model.drop();
        end else begin
          served++;
          if (!cor_ready) begin
            fail($sformatf("start raised as rst_n rose was served but cor_ready is low at its end, %s", where));
          end
          abort_pass();
        end
        read_register(ADDR_STATUS);
      end else if (kind == 1) begin
        apb_access(1, ADDR_TAG, tag_value, 1, data, error, dropped);
        $display("PLAN release sweep %0d: take %0d", step, response_core_edge);
        check_release_answer("TAG write raised as rst_n rose", error, where);
        if (error) begin
          refused++;
        end else begin
          served++;
          apply_write(ADDR_TAG, tag_value);
        end
        read_register(ADDR_TAG);

      // setup phase at the first pclk edge after the rise
      end else begin
        model.start(shadow);
        state = ARMED;
        wait_setup_edge();
        apb_access(1, ADDR_CTRL, 32'h1, 1, data, error, dropped);
        if (error || !cor_ready) begin
          fail($sformatf("start at the first pclk edge after the rise: pslverr %b, cor_ready %b at its end, %s", error,
                         cor_ready, where));
        end
        if (!error) begin
          abort_pass();
        end
        state = IDLE;
        model.drop();
      end
    end
    $display("transfers raised as rst_n rose: %0d served, %0d refused", served, refused);
  endtask

  // The answer shows the take where only one of the two allows it. Where both do, the count last shown in the
  // window decides, and with none shown either take stands.
  function automatic void check_release_answer(string what, bit error, string where);
    int answer = core_answer(response_core_edge);
    int other = core_answer(response_other_edge);
    bit planned_fits = answer < 0 || error == answer[0];
    bit other_fits = other < 0 || error == other[0];
    if (planned_fits != other_fits) begin
      take_shown(other_fits ? response_other_edge : response_core_edge);
    end else begin
      take_known();
    end
    answer = core_answer(response_core_edge);
    if (response_other_edge != response_core_edge) begin
      planned_fits = planned_fits || other_fits;
    end else begin
      planned_fits = answer < 0 || error == answer[0];
    end
    if (!planned_fits) begin
      fail($sformatf("%s, taken at %s: pslverr %b, expected %b, %s", what, reset_text(CORE, response_core_edge - 1),
                     error, answer[0], where));
    end
  endfunction

  // A served start raises cor_ready as many edges after the core takes it as a start in normal operation, which
  // shows the take where the two differ. Where no start had a take clear of the window and every pclk edge lies
  // in it, each start makes the count of the first, so the latency from the planned take must equal the first
  // start's. At other ratios, until a start is timed clear of the window, either latency of the first stands.
  function automatic void check_ready_rise(string what, string where);
    longint latency = ready_rose_edge - response_core_edge;
    longint other_latency = ready_rose_edge - response_other_edge;
    bit planned_fits = latency == start_ready_edges || latency == start_ready_other;
    bit other_fits = other_latency == start_ready_edges || other_latency == start_ready_other;
    if (!start_ready_clear && every_edge_in_window()) begin
      latency = ready_rose_edge - response_planned_edge;
      if (state == ARMED || latency != start_ready_edges) begin
        fail($sformatf("%s: cor_ready rose %0d edges after the planned take, %0d after the first start's, %s", what,
                       latency, start_ready_edges, where));
      end
      return;
    end
    if (state != ARMED && planned_fits != other_fits) begin
      take_shown(other_fits ? response_other_edge : response_core_edge);
    end
    if (state == ARMED || !(planned_fits || other_fits)) begin
      fail($sformatf("%s: cor_ready rose %0d edges after the core took it, %0d in normal operation, %s", what,
                     latency, start_ready_edges, where));
    end
  endfunction

  function automatic string release_text(int position);
    return $sformatf("R%s%0d", position < 0 ? "-" : "+", position < 0 ? -position : position);
  endfunction

  // a start and then a TAG write taken at each clk edge from four before the release to five after it
  // rst_n rises in mid-cycle, and beat 0 is offered from then on, so a served start must take it as soon as
  // cor_ready rises

  task automatic sweep_release_edge();
    int refused = 0;
    int requests = 0;
    bit [9:0] reached[2] = '{'0, '0};
    int open_kind[$];
    int open_position[$];
    if (start_ready_edges < 0) begin
      fail("no start was timed before the release sweep");
    end

    // A take left in the window counts at the position that the design shows. A position missed by the other
    // count is planned again one step the other way.
    for (int round = 0; round < 2; round++) begin
      for (int target = -4; target <= 5; target++) begin
        for (int kind = 0; kind < 2; kind++) begin
          real issue_time;
          longint take_at;
          real rise_time;
          bit [31:0] data;
          bit error;
          bit dropped;
          bit [31:0] tag_value = random.next() | 32'h1;
          int position = target;
          bit served;
          string what = "TAG write";
          string where;
          if (kind == 0) begin
            what = "start";
          end
          if (round == 1) begin
            if (reached[kind][target + 4]) begin
              continue;
            end
            position = target - int'(learned_shift());
          end

          // the request is registered three pclk edges on and taken at the third clk edge after that, and rst_n
          // rises so that its release edge comes position edges before the take
          @(posedge pclk);
          repeat (clear_issue_skip($realtime + 3.0 * PCLK_PERIOD)) @(posedge pclk);
          issue_time = $realtime + 3.0 * PCLK_PERIOD;
          take_at = core_take_edge(issue_time);
          rise_time = edge_time(CORE, take_at - 1 - position - 3) - 0.5 * period_ns;
          $display("PLAN release edge %0d %0d: take %0d release %0d", position, kind, take_at, take_at - position);
          #(edge_time(CORE, edge_index(CORE, $realtime + 0.002)) + 0.5 * period_ns - $realtime);
          drive_reset(CORE, 0);
          repeat (4) @(posedge clk);
          if (kind == 0) begin
            acq_stimulus after = new(shadow, seed + position, 20);
            stream_from_rise(after);
            model.start(shadow);
            state = ARMED;
          end
          fork
            begin
              #(rise_time - $realtime);
              drive_reset(CORE, 1);
            end
            begin
              #(issue_time - PCLK_PERIOD - 5.0 - $realtime);
              if (kind == 0) begin
                apb_access(1, ADDR_CTRL, 32'h1, 0, data, error, dropped);
              end else begin
                apb_access(1, ADDR_TAG, tag_value, 0, data, error, dropped);
              end
            end
          join
          requests++;
          if (response_core_edge != take_at || release_edge[CORE] + 1 != take_at - position
              || release_edge_late[CORE] != release_edge[CORE]) begin
            fail($sformatf("release sweep: taken at edge %0d and released at %0d, planned %0d and %0d",
                           response_core_edge, release_edge[CORE] + 1, take_at, take_at - position));
          end

          // the cor_ready rise of a served start, or an answer that only one take allows, shows the take
          if (response_other_edge != response_core_edge) begin
            bit planned_served = position > 0;
            bit other_served = position + int'(response_other_edge - take_at) > 0;
            if (kind == 0 && !error && state != ARMED) begin
              check_ready_rise("start", {"planned at ", release_text(position), ", R the release edge"});
            end
            if (planned_served != other_served) begin
              take_shown(error == !other_served ? response_other_edge : response_core_edge);
            end else begin
              take_known();
            end
          end
          if (response_other_edge == response_core_edge) begin
            position += int'(response_core_edge - take_at);
            if (position >= -4 && position <= 5) begin
              reached[kind][position + 4] = 1'b1;
            end
          end else begin
            open_kind.push_back(kind);
            open_position.push_back(position);
          end
          served = position > 0;
          where = {"taken at ", release_text(position), ", R the release edge"};
          if (error == served) begin
            fail($sformatf("%s %s: pslverr %b, expected %b", what, where, error, !served));
          end
          refused += error;

          if (kind == 0) begin
            if (!error) begin
              check_ready_rise("start", where);
              if (model.beats_taken == 0 || first_beat_edge != ready_rose_edge) begin
                fail($sformatf("start %s: first beat at edge %0d, cor_ready rose at %0d", where, first_beat_edge,
                               ready_rose_edge));
              end
              abort_pass();
            end else begin
              repeat (20) @(negedge clk);
              if (state != ARMED) begin
                fail($sformatf("start %s ended with pslverr, yet cor_ready rose", where));
              end
              state = IDLE;
              model.drop();
              stream_on = 0;
            end
            read_register(ADDR_STATUS);
          end else begin
            if (!error) begin
              apply_write(ADDR_TAG, tag_value);
            end
            read_register(ADDR_TAG);
          end
        end
      end

      // takes left in the window count as the design counted where it showed
      if (count_learned()) begin
        foreach (open_kind[index]) begin
          int position = open_position[index] + int'(learned_shift());
          if (position >= -4 && position <= 5) begin
            reached[open_kind[index]][position + 4] = 1'b1;
          end
        end
      end
      open_kind.delete();
      open_position.delete();
      if (&reached[0] && &reached[1]) begin
        break;
      end
    end
    if (!(&reached[0]) || !(&reached[1])) begin
      fail($sformatf("release sweep: missed positions R-4 to R+5, start %b, TAG write %b", reached[0], reached[1]));
    end
    $display("release sweep: %0d of %0d requests refused", refused, requests);
  endtask

  // apb reset alone
  task automatic test_apb_reset();
    real offsets[7] = '{2.0, 9.0, 14.0, 21.0, 28.0, 36.0, 44.0};
    acq_config cfg = satellite_config(30, 42, 3, 4, 2, seed);
    acq_stimulus source = new(cfg, seed, 20);
    bit [31:0] data;
    bit error;
    bit dropped;
    int access_cycles;
    set_watchdog(40000);
    add_random_signals(source, 4, 20, 40);
    program_config(cfg);
    start_pass(source);
    read_register(ADDR_STATUS);
    access_cycles = response_cycles;
    for (int step = 0; step < 7; step++) begin
      repeat (400) @(negedge clk);
      @(posedge pclk);
      fork
        begin
          case (step % 3)
            0: apb_access(0, ADDR_STATUS, '0, 0, data, error, dropped);
            1: apb_access(1, ADDR_TAG, random.next(), 0, data, error, dropped);
            default: apb_access(1, ADDR_CTRL, 32'h0, 0, data, error, dropped);
          endcase
        end
        begin
          #(PCLK_PERIOD + offsets[step]);
          drive_reset(APB, 0);
          repeat (2 + step % 2) @(posedge pclk);
          #(1.0 + 0.7 * step);
          drive_reset(APB, 1);
        end
      join

      // a transfer due to end at or before the entry edge ends as usual
      if (dropped && edge_index(APB, request_time) + access_cycles <= entry_edge[APB]) begin
        fail($sformatf("transfer due at pclk edge %0d dropped, the APB side enters reset at edge %0d",
                       edge_index(APB, request_time) + access_cycles, entry_edge[APB]));
      end

      // the slave must take a transfer in the first cycle after presetn rises, and one raised with presetn
      if (step % 2 == 0) begin
        wait_setup_edge();
      end
      apb_access(0, ADDR_CONFIG, '0, 1, data, error, dropped);
      if (error || data != shadow.config_word()) begin
        fail($sformatf("first read after APB reset %0d: %08h pslverr %b, expected %08h", step, data, error,
                       shadow.config_word()));
      end
      read_register(ADDR_TAG);
    end
    read_register(ADDR_STATUS);
    wait_idle(10000, "pass across APB resets");

    // a configuration write cut by the APB reset may land or not
    for (int step = 0; step < 3; step++) begin
      bit [31:0] old_value = shadow.config_word();
      bit [31:0] after_write = 32'h0034_0A00 | 32'(step * 7);
      @(posedge pclk);
      fork
        apb_access(1, ADDR_CONFIG, after_write, 0, data, error, dropped);
        begin
          #(PCLK_PERIOD + 12.0 + 9.0 * step);
          drive_reset(APB, 0);
          repeat (2) @(posedge pclk);
          #2.2;
          drive_reset(APB, 1);
        end
      join
      apb_access(0, ADDR_CONFIG, '0, 1, data, error, dropped);
      if (error || (data != old_value && data != after_write)) begin
        fail($sformatf("CONFIG after a cut write: %08h pslverr %b, expected %08h or %08h", data, error, old_value,
                       after_write));
      end
      shadow.set_config_word(data);
    end
    sweep_apb_release(access_cycles);
    read_all_registers();

    cfg = satellite_config(31, 5, 2, 4, 2, seed + 1);
    source = new(cfg, seed + 1, 20);
    add_random_signals(source, 3, 20, 40);
    run_pass(cfg, source);
  endtask

  // The first transfer after an APB reset, a CONFIG read and then a TAG write, with its setup phase sampled at
  // each pclk edge from the first after presetn rose to six after the release. It must end as many edges after
  // the later of that edge and the one after the release as a transfer without a reset takes.
  task automatic sweep_apb_release(int access_cycles);
    for (int position = -3; position <= 6; position++) begin
      for (int kind = 0; kind < 2; kind++) begin
        bit [31:0] data;
        bit error;
        bit dropped;
        bit [31:0] tag_value = random.next();
        longint setup_index;
        longint served_index;
        longint end_index;
        string what = "TAG write";

        // no transfer is in flight when presetn falls, so none is dropped
        @(posedge pclk);
        #5.0;
        drive_reset(APB, 0);
        repeat (3) @(posedge pclk);
        #5.0;
        drive_reset(APB, 1);
        setup_index = release_edge[APB] + position;
        served_index = position > 0 ? setup_index : release_edge[APB] + 1;
        $display("PLAN apb release %0d %0d: setup %0d served %0d", position, kind, setup_index, served_index);
        if (position > -3) begin
          #(edge_time(APB, setup_index - 1) + 1.0 - $realtime);
        end
        if (kind == 0) begin
          what = "CONFIG read";
          apb_access(0, ADDR_CONFIG, '0, 1, data, error, dropped);
        end else begin
          apb_access(1, ADDR_TAG, tag_value, 1, data, error, dropped);
        end
        end_index = edge_index(APB, response_time);
        if (dropped || error || end_index != served_index + access_cycles
            || release_edge_late[APB] != release_edge[APB] || edge_index(APB, request_time) != setup_index) begin
          fail($sformatf("%s sampled at pclk edge %0d, release %0d: pslverr %b, dropped %b, ended at %0d, expected %0d",
                         what, setup_index, release_edge[APB], error, dropped, end_index,
                         served_index + access_cycles));
        end
        if (kind == 0 && data != shadow.config_word()) begin
          fail($sformatf("CONFIG read sampled at pclk edge %0d, release %0d: %08h, expected %08h", setup_index,
                         release_edge[APB], data, shadow.config_word()));
        end
        if (kind == 1 && !error && !dropped) begin
          apply_write(ADDR_TAG, tag_value);
          read_register(ADDR_TAG);
        end
      end
    end
  endtask

  // refused requests and aborts
  task automatic test_refused();
    acq_config cfg;
    acq_stimulus source;
    set_watchdog(110000);

    // idle controls
    write_register(ADDR_CTRL, 32'h0);
    write_register(ADDR_CTRL, 32'h2);
    write_register(ADDR_CTRL, 32'h3);
    write_register(ADDR_CTRL, 32'hFFFF_FFFE);
    repeat (30) @(negedge clk);
    write_register(ADDR_STATUS, 32'h1);
    read_register(ADDR_STATUS);
    read_register(ADDR_CTRL);

    // every unmapped word below 0x400, and each register with a high address bit set
    for (int word = 0; word < 256; word++) begin
      bit [11:0] address = 12'(4 * word);
      bit [31:0] unused_data;
      bit unmapped;
      bit known;
      predict_read(address, unused_data, unmapped, known);
      if (unmapped && word % 2 == 0) begin
        read_register(address | 12'(word % 4));
      end else if (unmapped) begin
        write_register(address, random.next());
      end
    end
    for (int index = 0; index < REGISTER_COUNT; index++) begin
      write_register(register_address(index) | 12'h400, random.next());
      read_register(register_address(index) | 12'h800);
    end
    read_all_registers();

    // bad configurations
    write_register(ADDR_CONFIG, 32'h0000_0564);
    write_register(ADDR_CONFIG, 32'h0000_057F);
    write_register(ADDR_CONFIG, 32'h0000_0005);
    write_register(ADDR_CONFIG, 32'h0000_0105);
    write_register(ADDR_CONFIG, 32'h0000_4105);
    write_register(ADDR_CONFIG, 32'h0000_7F05);
    read_register(ADDR_CONFIG);
    write_register(ADDR_CONFIG | 12'h3, 32'hFFF5_C063);
    read_register(ADDR_CONFIG);
    write_register(ADDR_CONFIG, 32'h0000_4063);
    write_register(ADDR_CONFIG, 32'h0000_0263);
    read_register(ADDR_CONFIG | 12'h1);

    // refused while busy and while the report is pending
    cfg = satellite_config(3, 66, 2, 4, 2, seed);
    source = new(cfg, seed, 20);
    add_random_signals(source, 4, 20, 40);
    program_config(cfg);
    start_pass(source);
    write_register(ADDR_CONFIG, 32'h0000_0301);
    write_register(ADDR_TAG, 32'h1234_5678);
    write_register(ADDR_PILOT_A + 12'h4, 32'hFFFF_FFFF);
    write_register(ADDR_PILOT_B + 12'hC, 32'h0000_000F);
    write_register(ADDR_SYMBOL + 12'h38, 32'hA5A5_A5A5);
    write_register(ADDR_CTRL, 32'h1);
    write_register(ADDR_CTRL, 32'h0);
    write_register(ADDR_STATUS, 32'h0);
    read_register(ADDR_STATUS);
    read_register(ADDR_CONFIG);
    hold_report = 1;
    wait_report_rank(0);
    repeat (5) @(negedge clk);
    read_register(ADDR_STATUS);
    write_register(ADDR_CTRL, 32'h1);
    write_register(ADDR_SYMBOL, 32'h1);
    write_register(ADDR_CONFIG, 32'h0000_0302);
    read_register(ADDR_STATUS);
    hold_report = 0;
    wait_idle(2000, "held report");
    read_all_registers();

    // abort with the stream paused at beat 57 of block 7 of interval 1
    cfg = satellite_config(4, 19, 3, 4, 2, seed + 1);
    source = new(cfg, seed + 1, 20);
    add_random_signals(source, 4, 20, 40);
    program_config(cfg);
    start_pass(source, BEATS_PER_INTERVAL + 7 * BEATS + 57);
    wait_beats(BEATS_PER_INTERVAL + 7 * BEATS + 57);
    repeat (20) @(negedge clk);
    abort_pass(32'h2, "cor_ready after an abort in the dwell");
    $display("PLAN refused reference: setup %0d abort %0d", setup_count(issue_index(request_time)),
             core_take_edge(edge_time(APB, issue_index(request_time))) + 1);
    read_register(ADDR_STATUS);
    repeat (30) @(negedge clk);

    cfg = satellite_config(4, 19, 2, 4, 2, seed + 2);
    source = new(cfg, seed + 2, 20);
    add_random_signals(source, 4, 20, 40);
    run_pass(cfg, source);

    // abort and start in one write with the stream running
    source = new(cfg, seed + 3, 20);
    add_random_signals(source, 2, 20, 40);
    start_pass(source);
    wait_beats(BEATS + 20);
    abort_pass(32'h3);
    read_register(ADDR_STATUS);
    repeat (30) @(negedge clk);

    // abort at edge n+6 after the dwell's last beat, with the last block still in the pipeline
    // the last beat is held and let go so that it is accepted six edges before the abort executes
    begin
      longint issue;
      longint request_at;
      longint abort_at;
      int report_beats = report_beats_checked;
      int last_beats = last_beats_taken;
      int valid_before;
      source = new(cfg, seed + 6, 20);
      add_random_signals(source, 4, 20, 40);
      start_pass(source, BEATS_PER_INTERVAL * cfg.intervals - 1);
      wait_beats(BEATS_PER_INTERVAL * cfg.intervals - 1);
      valid_before = valid_edges;
      @(posedge pclk);
      #1.0;
      issue = edge_index(APB, $realtime) + 2;
      request_at = setup_count(issue);
      abort_at = core_take_edge(edge_time(APB, issue)) + 1;
      $display("PLAN refused n+6: setup %0d abort %0d last %0d", request_at, abort_at, abort_at - 6);
      fork
        begin
          @(posedge pclk);
          #1.0;
          abort_pass();
        end
        release_beats(abort_at - 6, 1);
      join
      repeat (40) @(negedge clk);
      if (issue_index(request_time) != issue || accept_edge != abort_at - 6) begin
        fail($sformatf("abort at n+6: issued at pclk edge %0d and last beat at %0d, planned %0d and %0d",
                       issue_index(request_time), accept_edge, issue, abort_at - 6));
      end
      if (valid_edges != valid_before || report_beats_checked != report_beats || last_beats_taken != last_beats) begin
        fail($sformatf("abort at n+6: pk_valid high at %0d edges, %0d report beats taken, expected none",
                       valid_edges - valid_before, report_beats_checked - report_beats));
      end
      if (cor_ready || state != IDLE) begin
        fail($sformatf("abort at n+6: cor_ready %b, state %s after it", cor_ready, state.name()));
      end
      read_register(ADDR_STATUS);
      repeat (30) @(negedge clk);
    end

    // abort swept across the insertion of the dwell's last beat
    // the abort is written two pclk cycles ahead, because the held last beat must be let go before the
    // setup phase to be accepted 11 or more edges ahead of the flush
    for (int offset = 8; offset <= 14; offset++) begin
      longint issue;
      longint request_at;
      longint abort_at;
      longint accept_at;
      int report_beats = report_beats_checked;
      int valid_before = valid_edges;
      source = new(cfg, seed + 20 + offset, 20);
      add_random_signals(source, 2, 20, 40);
      start_pass(source, BEATS_PER_INTERVAL * cfg.intervals - 1);
      wait_beats(BEATS_PER_INTERVAL * cfg.intervals - 1);
      @(posedge pclk);
      #1.0;
      issue = edge_index(APB, $realtime) + 2;
      request_at = setup_count(issue);
      abort_at = core_take_edge(edge_time(APB, issue)) + 1;
      accept_at = abort_at - offset;
      $display("PLAN refused sweep %0d: setup %0d abort %0d last %0d", offset, request_at, abort_at, accept_at);
      fork
        begin
          @(posedge pclk);
          #1.0;
          abort_pass();
        end
        release_beats(accept_at, 1);
      join
      if (issue_index(request_time) != issue || accept_edge != accept_at) begin
        fail($sformatf("abort sweep %0d: issued at pclk edge %0d and last beat at %0d, planned %0d and %0d", offset,
                       issue_index(request_time), accept_edge, issue, accept_at));
      end
      repeat (30) @(negedge clk);
      if (valid_edges != valid_before || report_beats_checked != report_beats) begin
        fail($sformatf("abort sweep %0d: pk_valid high at %0d edges, %0d report beats taken, expected none", offset,
                       valid_edges - valid_before, report_beats_checked - report_beats));
      end
    end

    // abort in mid-report
    source = new(cfg, seed + 4, 20);
    add_random_signals(source, 4, 20, 40);
    start_pass(source);
    ready_percent = 100;
    wait_report_rank(3);
    hold_report = 1;
    repeat (3) @(negedge clk);
    abort_pass();
    hold_report = 0;
    read_register(ADDR_STATUS);
    write_register(ADDR_CTRL, 32'h2);
    repeat (40) @(negedge clk);

    cfg = satellite_config(9, 0, 2, 5, 1, seed + 5);
    source = new(cfg, seed + 5, 20);
    add_random_signals(source, 4, 20, 40);
    run_pass(cfg, source);
  endtask

  // ties
  task automatic test_ties();
    int lane_one[9] = '{5, 9, 13, 17, 21, 25, 29, 33, 37};
    acq_config cfg = satellite_config(12, 50, 2, 3, 1, seed);
    acq_stimulus source = new(cfg, seed, 0);
    set_watchdog(90000);

    // all bins zero, so every metric ties at 0
    run_pass(cfg, source);
    if (report_complete("zero input")) begin
      for (int index = 0; index < LIST_DEPTH; index++) begin
        if (seen_report[index][27:0] != 28'(index << 19)) begin
          fail($sformatf("zero input: %s, expected bin %0d key 0 hyp 0", beat_text(seen_report[index]), index));
        end
      end
    end

    // equal pilot-only bins within lane 1 and across lanes
    source = new(cfg, seed, 0);
    foreach (lane_one[index]) begin
      source.add_signal(lane_one[index], 25, 10, 0, 0, 0, 1);
    end
    source.add_signal(4, 25, 10, 0, 0, 0, 1);
    source.add_signal(6, 25, 10, 0, 0, 0, 1);
    source.add_signal(7, 25, 10, 0, 0, 0, 1);
    source.add_signal(101, 25, 10, 0, 0, 0, 1);
    start_pass(source);
    wait_idle(6000, "pilot ties");

    // equal metrics from either hypothesis
    source = new(cfg, seed + 1, 0);
    source.add_signal(3, 30, -12, 1, 1);
    source.add_signal(10, 30, -12);
    source.add_signal(11, 30, -12, 1, 1);
    source.add_signal(12, -12, -30);
    source.add_signal(400, 30, -12, 1, 1);
    source.add_signal(402, 30, -12, 1, 0);
    start_pass(source);
    wait_idle(6000, "hypothesis ties");

    // negative metrics under a few positive ones
    source = new(cfg, seed + 2, 0);
    for (int bin = 0; bin < BINS; bin++) begin
      source.add_signal(bin, 4 + bin % 5, 3 + bin % 3, bin % 7 == 0, bin % 7 == 0, 1);
    end
    source.add_signal(100, 6, 2);
    source.add_signal(262, 5, 5, 1, 1);
    source.add_signal(403, 7, 1);
    start_pass(source);
    wait_idle(6000, "negative metrics");

    // one lane at a time, so that all eight entries of its list reach the report
    for (int pass = 0; pass < 2 * LANES; pass++) begin
      int lane = pass % LANES;
      source = new(cfg, seed + 10 + pass, 0);
      for (int index = 0; index < 12; index++) begin
        source.add_signal(LANES * random.range(0, BEATS - 1) + lane, random.range(6, 40), random.range(-30, 30),
                          random.chance(30), random.chance(30));
      end
      start_pass(source);
      wait_idle(6000, "single-lane pass");
      if (report_complete("single-lane pass")) begin
        for (int index = 0; index < LIST_DEPTH; index++) begin
          if (seen_report[index][27:19] % LANES != lane) begin
            fail($sformatf("signal only in lane %0d, yet %s", lane, beat_text(seen_report[index])));
          end
        end
      end
    end
  endtask

  // full scale and saturation
  task automatic test_saturation();
    acq_config cfg = satellite_config(17, 88, 3, 0, 0, seed);
    acq_stimulus source = new(cfg, seed, 40);
    set_watchdog(120000);
    source.fill(0, -128);
    source.fill(77, -128);
    source.fill(511, -128);
    source.fill(200, 127);
    source.add_signal(50, 127, 127);
    source.add_signal(51, -128, -128, 1, 1);
    source.add_signal(60, 127, -127, 0, 0, 1);
    source.add_signal(61, 100, 0);
    run_pass(cfg, source);
    if (report_complete("saturation") && seen_report[0][17:0] != 18'd65534) begin
      fail($sformatf("saturated bin: %s, expected key 65534", beat_text(seen_report[0])));
    end

    // a shift of 15 rounds every sum to 0
    cfg = satellite_config(18, 3, 2, 15, 15, seed + 1);
    source = new(cfg, seed + 1, 127);
    source.add_signal(50, 127, 127);
    run_pass(cfg, source);

    // shift 15 on the products keeps only their sign
    cfg = satellite_config(19, 98, 2, 1, 15, seed + 2);
    source = new(cfg, seed + 2, 100);
    source.add_signal(33, 127, -127, 0, 0, 1);
    run_pass(cfg, source);

    // rounding at shift 13 and accumulation at diff shift 0
    cfg = satellite_config(20, 45, 2, 13, 0, seed + 3);
    source = new(cfg, seed + 3, 90);
    source.add_signal(70, 127, 60);
    source.add_signal(71, -127, 30, 0, 0, 1);
    run_pass(cfg, source);

    // sums on and just below a rounding or saturation boundary, for every shift that one can reach
    cfg = satellite_config(21, 12, 2, 0, 0, seed + 4);
    program_config(cfg);
    for (int shift = 0; shift <= 13; shift++) begin
      cfg.coh_shift = shift;
      write_register(ADDR_CONFIG, cfg.config_word());
      source = new(cfg, seed + 4, 0);
      for (int point = 0; point < LIST_DEPTH; point++) begin
        int lane = (point + shift) % LANES;
        int sum = boundary_sum(shift, point);
        source.set_sums(LANES * (9 + 13 * point) + lane, sum, sum - 1);
      end
      start_pass(source);
      wait_idle(8000, "rounding pass");
    end
  endtask

  // sums of (2 m + 1) 2**(shift - 1), which round half up, with m cut back until the sum and the one
  // below it fit the 5,080 that 20 blocks of 254 can carry
  function automatic int boundary_sum(int shift, int point);
    int points[LIST_DEPTH] = '{127, 126, -128, -129, -65, -97, 0, -1};
    int half = shift == 0 ? 1 : 1 << (shift - 1);
    int odd = shift == 0 ? points[point] + 1 : 2 * points[point] + 1;
    int limit = 5079 / half;
    if (limit == 0) begin
      return odd > 0 ? 5079 : -5079;
    end
    if (limit % 2 == 0 && shift != 0) begin
      limit--;
    end
    if (odd > limit) begin
      odd = limit;
    end else if (odd < -limit) begin
      odd = -limit;
    end
    return odd * half;
  endfunction

  // longest dwells and code phase wrap
  task automatic test_limits();
    int intervals[3] = '{64, 52, 2};
    int phases[3] = '{1, 1, 99};
    set_watchdog(330000);
    for (int pass = 0; pass < 3; pass++) begin
      acq_config cfg = satellite_config(25 + pass, phases[pass], intervals[pass], 5, 6, seed * 10 + pass);
      acq_stimulus source = new(cfg, seed * 100 + pass, 20);
      add_random_signals(source, 4, 20, 35);
      source.add_signal(299, 60, 30);
      run_pass(cfg, source);
      if (report_complete("limits") && int'(seen_report[0][27:19]) != 299 && pass < 2) begin
        fail($sformatf("%0d-interval pass: rank 0 is %s, expected the strong bin 299", intervals[pass],
                       beat_text(seen_report[0])));
      end
    end
  endtask

  // pipeline tail
  // STATUS read at the edges around the dwell's end where it changes: the last beat (n) and the edge after, the
  // last edge of the drain and the first of the report, the last report beat taken and the edge after
  localparam int STATUS_OFFSETS[6] = '{0, 1, 15, 16, 23, 24};
  localparam bit [31:0] STATUS_VALUES[6] = '{32'h3, 32'h1, 32'h1, 32'h5, 32'h5, 32'h0};

  task automatic test_tail();
    acq_config cfg = satellite_config(33, 7, 3, 4, 2, seed);
    acq_stimulus source = new(cfg, seed, 15);
    set_watchdog(60000);
    source.add_signal(500, 50, 20);
    source.add_signal(511, -45, 25, 1, 1);
    run_pass(cfg, source);
    if (report_complete("tail") && (!report_holds(500) || !report_holds(511))) begin
      fail("bins 500 and 511 missing from the report");
    end

    cfg = satellite_config(34, 93, 3, 4, 2, seed + 1);
    source = new(cfg, seed + 1, 20);
    source.noise_first_beat = 120;
    for (int bin = 480; bin < 512; bin += 3) begin
      source.add_signal(bin, 20 + bin % 17, 10, bin % 2 == 1, bin % 2 == 1);
    end
    program_config(cfg);
    start_pass(source);
    wait_idle(9000, "tail pass");
    if (report_complete("tail pass")) begin
      for (int index = 0; index < LIST_DEPTH; index++) begin
        if (seen_report[index][27:19] < 480) begin
          fail($sformatf("signal only in beats 120 to 127, yet %s", beat_text(seen_report[index])));
        end
      end
    end

    // the last 16 beats are held and let go so that the read is taken at n + offset
    cfg = satellite_config(35, 40, 2, 4, 2, seed + 2);
    program_config(cfg);

    // A read left in the window and taken at the other count is read again, planned with that count.
    for (int step = 0, attempt = 0; step < $size(STATUS_OFFSETS); attempt++) begin
      int total = BEATS_PER_INTERVAL * cfg.intervals;
      longint take_at;
      longint other_at;
      longint last_at;
      bit [31:0] planned;
      source = new(cfg, seed + 3 + step, 20);
      add_random_signals(source, 3, 20, 40);
      start_pass(source, total - 16);
      wait_beats(total - 16);
      @(posedge pclk);
      repeat (clear_issue_skip($realtime + 5.0 * PCLK_PERIOD)) @(posedge pclk);
      #1.0;
      take_at = core_take_edge($realtime - 1.0 + 5.0 * PCLK_PERIOD);
      other_at = other_take_edge($realtime - 1.0 + 5.0 * PCLK_PERIOD);
      if (window_take(take_at, other_at) >= 0) begin
        take_at = window_take(take_at, other_at);
        other_at = take_at;
      end
      last_at = take_at - STATUS_OFFSETS[step];
      fork
        begin
          repeat (3) @(posedge pclk);
          #1.0;
          read_register(ADDR_STATUS);
        end
        release_beats(last_at - 15, 16);
      join
      if (!status_at(take_at, planned) || planned != STATUS_VALUES[step]) begin
        fail($sformatf("STATUS at n+%0d: the testbench expects %08h, the plan %08h", STATUS_OFFSETS[step], planned,
                       STATUS_VALUES[step]));
      end
      if (accept_edge == last_at && response_core_edge == other_at && other_at != take_at && attempt == 0) begin
        wait_idle(2000, "pass with a STATUS read at its end");
        continue;
      end
      if (response_core_edge != take_at || accept_edge != last_at) begin
        fail($sformatf("STATUS at n+%0d: taken at edge %0d and last beat at %0d, planned %0d and %0d",
                       STATUS_OFFSETS[step], response_core_edge, accept_edge, take_at, last_at));
      end
      wait_idle(2000, "pass with a STATUS read at its end");
      step++;
      attempt = -1;
    end
  endtask

  // back-to-back passes
  task automatic test_ghost();
    int signal_bins[4] = '{300, 301, 77, 511};
    acq_config cfg = satellite_config(36, 61, 2, 4, 1, seed);
    acq_stimulus source = new(cfg, seed, 10);
    set_watchdog(30000);
    foreach (signal_bins[index]) begin
      source.add_signal(signal_bins[index], 60, 40);
    end
    run_pass(cfg, source);

    // absent satellite right after, then noise alone
    for (int pass = 0; pass < 2; pass++) begin
      source = new(cfg, seed + 1 + pass, pass == 0 ? 0 : 12);
      start_pass(source);
      wait_idle(6000, "pass without signal");
      if (report_complete("pass without signal") && pass == 0) begin
        foreach (signal_bins[index]) begin
          if (report_holds(signal_bins[index])) begin
            fail($sformatf("bin %0d of the previous pass reported again", signal_bins[index]));
          end
        end
      end
    end
  endtask

  // apb transfers across a core reset
  task automatic test_reset_sweep();
    bit [31:0] table_value = 32'h5A3C_96E1;
    longint lead = NEVER;
    real fall_delay;
    set_watchdog(120000);
    for (int kind = 0; kind < 2; kind++) begin
      sweep_open_entry.delete();
      sweep_open_release.delete();

      // a second round plans the positions that the other count in the window missed one step the other way
      for (int round = 0; round < 2; round++) begin
        for (int offset = -60; offset <= SWEEP_RESET_CYCLES + 5; offset++) begin
          real setup_time;
          real assert_time;
          real release_time;
          real complete_time;
          longint take_at;
          longint planned_take;
          longint assert_index;
          bit [31:0] data;
          bit error;
          bit dropped;
          bit effect;
          bit ready_at_completion;
          string where;
          bit timed_before = start_ready_edges >= 0;

          if (round == 1) begin
            longint shift = learned_shift();
            longint entry_position = lead - offset - 3 + shift;
            longint release_position = lead - offset - SWEEP_RESET_CYCLES - 5 + shift;
            if (!(entry_position >= -3 && entry_position <= 3 && !entry_positions[kind][entry_position + 3])
                && !(release_position >= -4 && release_position <= 5
                     && !release_positions[kind][release_position + 4])) begin
              continue;
            end
          end

          // rst_n falls offset clk cycles on from a fixed lead on the take, at a fixed point of the cycle, so that
          // each step moves the take by exactly one edge against the entry and the release at any clock ratio.
          // Lead and point are those of a fall 0.3 clk cycles after the pclk edge before the first setup phase. A
          // point within the reset window of a clk edge would leave the entry edge open, so it moves to mid-cycle.
          @(posedge pclk);
          repeat (clear_issue_skip($realtime + 11.0 * PCLK_PERIOD)) @(posedge pclk);
          setup_time = $realtime + 10.0 * PCLK_PERIOD;
          planned_take = core_take_edge(setup_time + PCLK_PERIOD);
          if (lead == NEVER) begin
            longint edge_before = edge_index(CORE, setup_time + 0.3 * period_ns + 0.001) - 1;
            lead = planned_take - edge_before;
            fall_delay = setup_time + 0.3 * period_ns - edge_time(CORE, edge_before);
            if (fall_delay < RESET_WINDOW + 0.01 || period_ns - fall_delay < RESET_WINDOW + 0.01) begin
              fall_delay = 0.5 * period_ns;
            end
          end
          assert_index = planned_take - lead + offset;
          assert_time = edge_time(CORE, assert_index) + fall_delay;
          release_time = assert_time + SWEEP_RESET_CYCLES * period_ns;
          if (kind == 0) begin
            state = ARMED;
          end
          fork
            begin
              #(assert_time - $realtime);
              drive_reset(CORE, 0);
              #(release_time - $realtime);
              drive_reset(CORE, 1);
            end
            begin
              #(setup_time - $realtime - 1.0);
              if (kind == 0) begin
                apb_access(1, ADDR_CTRL, 32'h1, 0, data, error, dropped);
              end else begin
                apb_access(1, ADDR_PILOT_B + 12'h8, table_value, 0, data, error, dropped);
              end
              complete_time = response_time;
              take_at = response_core_edge;
              ready_at_completion = response_cor_ready;
              sweep_error = error;
            end
          join
          $display("PLAN reset_sweep %0d %0d: take %0d entry %0d release %0d", kind, offset, planned_take,
                   assert_index + 3, assert_index + SWEEP_RESET_CYCLES + 5);
          if (take_at >= 0 && take_at != planned_take) begin
            fail($sformatf("offset %0d: request taken at clk edge %0d, planned %0d", offset, take_at, planned_take));
          end
          repeat (8) @(negedge clk);

          if (kind == 0) begin
            effect = cor_ready;
          end else begin
            apb_access(0, ADDR_PILOT_B + 12'h8, '0, 0, data, error, dropped);
            effect = data == table_value;
            if (!effect && data != '0) begin
              fail($sformatf("offset %0d: PILOT_B word 2 reads %08h after the reset", offset, data));
            end
          end
          where = $sformatf("offset %0d (setup %0.3f, reset %0.3f to %0.3f, end %0.3f)", offset, setup_time,
                            assert_time, release_time, complete_time);
          check_sweep_step(kind, where, take_at, assert_time, complete_time, effect, ready_at_completion);

          // a start that is served and stays is timed as every other start, so a take one edge off away from the
          // reset, which leaves the outcome as planned, still shows in cor_ready
          if (kind == 0 && effect) begin
            time_start(timed_before, {"CTRL.start at ", where});
          end
          if (kind == 0) begin
            if (effect) begin
              abort_pass();
            end else begin
              state = IDLE;
            end
          end
          shadow = new();
          if (kind == 1 && effect) begin
            write_register(ADDR_PILOT_B + 12'h8, 32'h0);
          end
        end

        // takes left in the window count as the design counted where it showed
        if (count_learned()) begin
          foreach (sweep_open_entry[index]) begin
            mark_sweep_position(kind, sweep_open_entry[index] + learned_shift(),
                                sweep_open_release[index] + learned_shift());
          end
        end
        sweep_open_entry.delete();
        sweep_open_release.delete();
        if (&release_positions[kind] && &entry_positions[kind]) begin
          break;
        end
      end
      if (!(&release_positions[kind]) || !(&entry_positions[kind])) begin
        fail($sformatf("sweep %0d missed edges around the reset: release %b, entry %b", kind, release_positions[kind],
                       entry_positions[kind]));
      end
    end
  endtask

  // The edge at which the core takes the request decides the outcome. Up to the entry edge the request is
  // served and the reset then clears its effect, up to the release edge it is refused, and after that it is
  // served and its effect stays.
  function automatic bit sweep_outcome(longint take_at, bit effect);
    int answer = core_answer(take_at);
    return (answer < 0 || sweep_error == answer[0]) && effect == (take_at - 1 > release_edge[CORE] && !sweep_error);
  endfunction

  task automatic check_sweep_step(int kind, string where, longint take_at, real assert_time, real complete_time,
                                  bit effect, bit ready_at_completion);
    string what = "table write";
    longint other_take = other_take_edge(complete_time - ANSWER_EDGES * PCLK_PERIOD);
    longint index;
    int answer;
    bit lasting;
    string edge_text;
    if (kind == 0) begin
      what = "CTRL.start";
    end
    if (take_at < 0) begin
      fail($sformatf("%s at %s was dropped", what, where));
      return;
    end

    // the take one edge off, near the pclk edge, stands where only its outcome matches, or where the design showed
    // that count before
    if (other_take != take_at) begin
      bit planned_fits = sweep_outcome(take_at, effect);
      bit other_fits = sweep_outcome(other_take, effect);
      longint known_take = window_take(take_at, other_take);
      if (planned_fits != other_fits) begin
        count_shown(take_at, other_take, other_fits ? other_take : take_at);
        take_at = other_fits ? other_take : take_at;
        other_take = take_at;
      end else if (known_take >= 0) begin
        take_at = known_take;
        other_take = take_at;
      end
    end
    index = take_at - 1;
    answer = core_answer(take_at);
    lasting = index > release_edge[CORE] && !sweep_error;
    edge_text = $sformatf("taken at clk edge %0d, entry %0d, release %0d", index, entry_edge[CORE],
                          release_edge[CORE]);
    if (answer >= 0 && sweep_error != answer[0]) begin
      fail($sformatf("%s %s at %s: pslverr %b, expected %b", what, edge_text, where, sweep_error, answer[0]));
    end
    if (effect != lasting) begin
      fail($sformatf("%s %s at %s: pslverr %b, effect %b, expected effect %b", what, edge_text, where, sweep_error,
                     effect, lasting));
    end
    if (complete_time < assert_time && kind == 0 && !ready_at_completion) begin
      fail($sformatf("%s done before the reset at %s with cor_ready low", what, where));
    end
    if (other_take != take_at) begin
      sweep_open_entry.push_back(index - entry_edge[CORE]);
      sweep_open_release.push_back(index - release_edge[CORE]);
    end else begin
      mark_sweep_position(kind, index - entry_edge[CORE], index - release_edge[CORE]);
    end
  endtask

  function automatic void mark_sweep_position(int kind, longint entry_position, longint release_position);
    if (entry_position >= -3 && entry_position <= 3) begin
      entry_positions[kind][entry_position + 3] = 1'b1;
    end
    if (release_position >= -4 && release_position <= 5) begin
      release_positions[kind][release_position + 4] = 1'b1;
    end
  endfunction

  // read-back and code phase
  task automatic test_readback();
    acq_config cfg = satellite_config(44, 29, 3, 4, 2, seed);
    acq_config truth;
    acq_stimulus source;
    int right_peak;
    int wrong_peak;
    string result;
    set_watchdog(100000);

    // after power-up
    read_all_registers();
    read_register(ADDR_CONFIG | 12'h2);

    // after a core reset in mid-pass
    source = new(cfg, seed, 20);
    add_random_signals(source, 3, 20, 40);
    program_config(cfg);
    read_all_registers();
    start_pass(source);
    wait_beats(short_run ? 300 : 3000);
    core_reset(0.4, 4, 0.6);
    repeat (4) @(posedge pclk);
    read_all_registers();
    if (short_run) begin
      return;
    end

    // model's own check, then the engine at the right and a wrong code phase
    result = code_phase_check(right_peak, wrong_peak);
    if (result != "") begin
      fail({"model code phase check: ", result});
    end
    $display("model code phase check: right phase peak %0d, wrong phase peak %0d", right_peak, wrong_peak);
    cfg = satellite_config(11, 37, 2, 4, 2, 5);
    source = new(cfg, 77, 24);
    source.add_signal(301, 18, 12);
    run_pass(cfg, source);
    right_peak = int'($signed(seen_report[0][17:0]));
    truth = cfg.copy();
    cfg.phase0 = 38;
    source = new(truth, 77, 24);
    source.add_signal(301, 18, 12);
    run_pass(cfg, source);
    wrong_peak = int'($signed(seen_report[0][17:0]));
    if (wrong_peak >= right_peak) begin
      fail($sformatf("engine peaks at %0d with a wrong code phase, %0d with the right one", wrong_peak, right_peak));
    end

    test_code_phase();
  endtask

  // pilot sum of one interval, in units of the signal: the code against itself lag chips on, over the
  // 20 chips from chip first
  function automatic int partial_correlation(bit [99:0] code, int first, int lag);
    int sum = 0;
    for (int chip = first; chip < first + BLOCKS; chip++) begin
      sum += code[chip % 100] == code[(chip + lag) % 100] ? 1 : -1;
    end
    return sum;
  endfunction

  // code phase passes
  // with both shifts at 0 a key is the sum of the products of consecutive interval sums, and a pilot-only
  // interval sum is the signal times the partial correlation, so the keys follow from the code bits alone.
  // Bins 1 and 3 flip sign in interval 1, which negates their keys and brings a negative product into the
  // report through one bin of each pair.
  localparam int CODE_PHASE_INTERVALS = 3;
  localparam int SIGNAL_I = 4;
  localparam int SIGNAL_Q = -2;

  task automatic test_code_phase();
    acq_config truth = satellite_config(51, 63, CODE_PHASE_INTERVALS, 0, 0, seed + 20);
    acq_config guess = truth.copy();
    bit [99:0] codes[2] = '{truth.pilot_a, truth.pilot_b};
    int starts[5] = '{63, 63, 0, 0, 63};
    int lags[5] = '{0, 1, 0, 0, -1};
    int largest = -BLOCKS - 1;
    int smallest = BLOCKS + 1;

    // the right phase and one chip off from chip 63, the largest and the most negative E5a partial
    // correlation of interval 0 over every start and lag, and the first lag that gives 0 from chip 63
    for (int start = 0; start < 100; start++) begin
      for (int lag = 1; lag < 100; lag++) begin
        int partial = partial_correlation(codes[0], start, lag);
        if (partial > largest) begin
          largest = partial;
          starts[2] = start;
          lags[2] = lag;
        end
        if (partial < smallest) begin
          smallest = partial;
          starts[3] = start;
          lags[3] = lag;
        end
        if (start == starts[4] && lags[4] < 0 && partial == 0) begin
          lags[4] = lag;
        end
      end
    end
    if (lags[4] < 0) begin
      fail("code phase: no lag gives a zero partial correlation from chip 63");
      return;
    end

    program_config(truth);
    foreach (lags[pass]) begin
      int partials[2][CODE_PHASE_INTERVALS];
      int keys[BINS];
      bit [63:0] worked_out[LIST_DEPTH];
      bit taken[BINS];
      string design_keys = "";
      string model_keys = "";
      string worked_keys = "";
      acq_stimulus source;
      int reports = passes_done;
      string name = $sformatf("code phase %0d lag %0d", starts[pass], lags[pass]);

      // keys from the partial correlations
      truth.phase0 = starts[pass];
      source = new(truth, seed + pass, 0);
      for (int bin = 0; bin < BINS; bin++) begin
        keys[bin] = 0;
        taken[bin] = 0;
      end
      for (int side = 0; side < 2; side++) begin
        for (int interval = 0; interval < CODE_PHASE_INTERVALS; interval++) begin
          partials[side][interval] = partial_correlation(codes[side], starts[pass] + BLOCKS * interval, lags[pass]);
        end
        for (int flip = 0; flip < 2; flip++) begin
          int bin = 2 * side + flip;
          int sums[CODE_PHASE_INTERVALS];
          for (int interval = 0; interval < CODE_PHASE_INTERVALS; interval++) begin
            sums[interval] = (flip && interval % 2 == 1 ? -1 : 1) * partials[side][interval];
          end
          for (int interval = 1; interval < CODE_PHASE_INTERVALS; interval++) begin
            keys[bin] += SIGNAL_I * sums[interval] * SIGNAL_I * sums[interval - 1]
                       + SIGNAL_Q * sums[interval] * SIGNAL_Q * sums[interval - 1];
          end
          source.add_signal(bin, SIGNAL_I, SIGNAL_Q, 0, 0, flip, 1);
          source.silence(bin, 1 - side);
        end
      end

      // expected report, larger key first and the lower bin among equal keys
      for (int rank = 0; rank < LIST_DEPTH; rank++) begin
        int best = -1;
        for (int bin = 0; bin < BINS; bin++) begin
          if (!taken[bin] && (best < 0 || keys[bin] > keys[best])) begin
            best = bin;
          end
        end
        taken[best] = 1;
        worked_out[rank] = report_beat(keys[best], 0, best, rank, truth.tag);
      end

      // the pass at this lag
      guess.phase0 = (starts[pass] + lags[pass]) % 100;
      write_register(ADDR_CONFIG, guess.config_word());
      start_pass(source);
      wait_idle(BEATS_PER_INTERVAL * CODE_PHASE_INTERVALS + 2000, "code phase pass");
      if (passes_done != reports + 1) begin
        fail({name, ": no report"});
        continue;
      end

      // design and model against the worked-out keys
      for (int rank = 0; rank < LIST_DEPTH; rank++) begin
        if (seen_report[rank] != worked_out[rank]) begin
          fail($sformatf("%s: rank %0d reported as %s, from the partial correlations %s", name, rank,
                         beat_text(seen_report[rank]), beat_text(worked_out[rank])));
        end
        if (last_report[rank] != worked_out[rank]) begin
          fail($sformatf("%s: model gives rank %0d as %s, from the partial correlations %s", name, rank,
                         beat_text(last_report[rank]), beat_text(worked_out[rank])));
        end
      end
      for (int bin = 0; bin < 4; bin++) begin
        string seen = "-";
        for (int rank = 0; rank < LIST_DEPTH; rank++) begin
          if (int'(seen_report[rank][27:19]) == bin) begin
            seen = $sformatf("%0d", $signed(seen_report[rank][17:0]));
          end
        end
        if (model.metric[bin] != keys[bin]) begin
          fail($sformatf("%s: model key %0d for bin %0d, %0d from the partial correlations", name,
                         model.metric[bin], bin, keys[bin]));
        end
        worked_keys = {worked_keys, $sformatf(" %6d", keys[bin])};
        design_keys = {design_keys, $sformatf(" %6s", seen)};
        model_keys = {model_keys, $sformatf(" %6d", model.metric[bin])};
      end
      $display("%s: partial correlations E5a %0d %0d %0d, E5b %0d %0d %0d", name, partials[0][0], partials[0][1],
               partials[0][2], partials[1][0], partials[1][1], partials[1][2]);
      $display("  keys of bins 0 to 3  worked out%s  design%s  model%s", worked_keys, design_keys, model_keys);
    end
  endtask

  // hypothesis 1 against a count by hand, one sideband at a time
  task automatic test_transition();
    set_watchdog(40000);

    // E5a at phase0 10: each interval holds ten blocks of each of two symbols, and per block the pilot
    // adds (5, -3) and the data (5, -3) times sent/assisted, which hypothesis 0 sees as +1 -1 in
    // interval 0 and -1 +1 in interval 1 and hypothesis 1 as +1 throughout
    //   hyp 0: sums (100, -60), rounded at shift 1 (50, -30), 2500 + 900 = 3400, >>> 2 = 850
    //   hyp 1: sums (200, -120), rounded (100, -60), 10000 + 3600 = 13600, >>> 2 = 3400
    transition_pass(0, 10, 5, -3, 1, 2, 850, 3400);

    // E5b at phase0 58: the 4 ms symbols change at blocks 2, 6, 10, 14 and 18 of each interval, so the
    // data blocks of hypothesis 0 add up to 2 - 4 + 4 - 4 + 4 - 2 = 0
    //   hyp 0: sums (120, 40), rounded (60, 20), 3600 + 400 = 4000, >>> 3 = 500
    //   hyp 1: sums (240, 80), rounded (120, 40), 14400 + 1600 = 16000, >>> 3 = 2000
    transition_pass(1, 58, 6, 2, 1, 3, 500, 2000);
  endtask

  // the satellite sends a change against the assistance at every symbol boundary of one sideband,
  // and the other sideband of the bin is silent
  task automatic transition_pass(int side, int phase0, int amplitude_i, int amplitude_q, int coh_shift,
                                 int diff_shift, int key_hyp0, int key_hyp1);
    string name = side == 0 ? "E5a" : "E5b";
    int bin = side == 0 ? 137 : 310;
    int first_symbol = side == 0 ? 0 : 128;
    int symbol_count = side == 0 ? 128 : 384;
    // seeded apart from the ties test, which runs first in the same run, so that the tag and the symbol
    // words written here differ from the ones already held
    acq_config assisted = satellite_config(50 + side, phase0, 2, coh_shift, diff_shift, seed + 1 + side);
    acq_config sent;
    acq_stimulus source;
    bit [63:0] expected;

    for (int index = 0; index < symbol_count; index++) begin
      assisted.symbols[first_symbol + index] = 1'b0;
    end
    sent = assisted.copy();
    for (int index = 0; index < symbol_count; index++) begin
      sent.symbols[first_symbol + index] = index % 2;
    end
    source = new(sent, seed + side, 0);
    source.add_signal(bin, amplitude_i, amplitude_q);
    source.silence(bin, 1 - side);
    run_pass(assisted, source);

    expected = report_beat(key_hyp1, 1, bin, 0, assisted.tag);
    if (seen_report[0] != expected) begin
      fail($sformatf("%s transition: rank 0 reported as %s, by hand %s", name, beat_text(seen_report[0]),
                     beat_text(expected)));
    end
    if (model.report[0] != expected || model.diff[bin][side][0] != key_hyp0
        || model.diff[bin][side][1] != key_hyp1) begin
      fail($sformatf("%s transition: model gives %s and sideband sums %0d and %0d, by hand %0d and %0d", name,
                     beat_text(model.report[0]), model.diff[bin][side][0], model.diff[bin][side][1], key_hyp0,
                     key_hyp1));
    end
  endtask

  // aborts late in a pass, each followed by a full pass
  localparam int STRONG_BINS[8] = '{40, 41, 42, 43, 240, 241, 242, 243};

  // pilot only and no noise, so that both hypotheses give the same metric
  function automatic acq_stimulus abort_source(acq_config cfg, int variant, bit strong_pass);
    acq_stimulus source = new(cfg, variant, 0);
    if (strong_pass) begin
      foreach (STRONG_BINS[index]) begin
        source.add_signal(STRONG_BINS[index], 50 + 3 * index, 30 - 2 * index, 0, 0, 0, 1);
      end
    end else begin
      for (int index = 0; index < 10; index++) begin
        int bin = LANES * (70 + 5 * index + variant % 3) + (index + variant) % LANES;
        source.add_signal(bin, 6 + index % 5, 3 - index % 4, 0, 0, 0, 1);
      end
    end
    return source;
  endfunction

  task automatic weak_pass(acq_config cfg, int variant, string after);
    bit [31:0] tag = random.next();
    int reports = passes_done;
    write_register(ADDR_TAG, tag);
    start_pass(abort_source(cfg, variant, 0));
    wait_idle(8000, {"pass after ", after});
    if (passes_done != reports + 1) begin
      fail($sformatf("no report from the pass after %s", after));
    end
    for (int index = 0; index < LIST_DEPTH; index++) begin
      if (seen_report[index][63:32] != tag || int'(seen_report[index][27:19]) inside {STRONG_BINS}) begin
        fail($sformatf("pass after %s reports %s, its tag is %08h", after, beat_text(seen_report[index]), tag));
      end
    end
  endtask

  task automatic test_abort_last();
    int total = 2 * BEATS_PER_INTERVAL;
    int last_beats;
    int report_beats;
    bit [63:0] strong_report[LIST_DEPTH];
    bit [63:0] weak_report[LIST_DEPTH];
    acq_config cfg = satellite_config(60, 23, 2, 4, 2, seed);
    set_watchdog(420000);

    // a pass after an abort only proves the lists empty if its bins would sit below the old ones
    void'(run_model_pass(cfg, abort_source(cfg, 0, 1), strong_report));
    void'(run_model_pass(cfg, abort_source(cfg, 1, 0), weak_report));
    if ($signed(weak_report[0][17:0]) >= $signed(strong_report[LIST_DEPTH - 1][17:0])) begin
      fail($sformatf("weak pass peaks at %0d, strong pass rank 7 at %0d", $signed(weak_report[0][17:0]),
                     $signed(strong_report[LIST_DEPTH - 1][17:0])));
    end
    program_config(cfg);

    // abort at beat 100 of the last block, with the stream paused there
    last_beats = last_beats_taken;
    report_beats = report_beats_checked;
    write_register(ADDR_TAG, cfg.tag);
    start_pass(abort_source(cfg, 0, 1), total - 28);
    wait_beats(total - 28);
    repeat (20) @(negedge clk);
    abort_pass(32'h2, "cor_ready after an abort at beat 100");
    $display("PLAN abort_last reference: setup %0d abort %0d", setup_count(issue_index(request_time)),
             core_take_edge(edge_time(APB, issue_index(request_time))) + 1);
    repeat (40) @(negedge clk);
    if (last_beats_taken != last_beats || report_beats_checked != report_beats) begin
      fail("report beats from a pass aborted at beat 100 of its last block");
    end
    weak_pass(cfg, 1, "an abort at beat 100 of the last block");

    // abort with the report held after rank 3
    last_beats = last_beats_taken;
    write_register(ADDR_TAG, ~cfg.tag);
    start_pass(abort_source(cfg, 0, 1));
    wait_report_rank(3);
    hold_report = 1;
    repeat (3) @(negedge clk);
    abort_pass(32'h2, "pk_valid after an abort in the report");
    $display("PLAN abort_last report: setup %0d abort %0d", setup_count(issue_index(request_time)),
             core_take_edge(edge_time(APB, issue_index(request_time))) + 1);
    hold_report = 0;
    repeat (40) @(negedge clk);
    if (last_beats_taken != last_beats) begin
      fail("a report aborted after rank 3 ended with its last beat");
    end
    weak_pass(cfg, 2, "an abort in mid-report");

    // abort at edge n + offset, n the edge at which the last beat is or would be accepted
    // the last 16 beats are held and let go together, so that they run up to n without a gap
    for (int offset = -6; offset <= 22; offset++) begin
      longint issue;
      longint request_at;
      longint abort_at;
      longint other_at;
      longint last_at;
      longint known_take;
      string problems[$];
      string where = offset < 0 ? $sformatf("an abort at n%0d", offset) : $sformatf("an abort at n+%0d", offset);
      last_beats = last_beats_taken;
      report_beats = report_beats_checked;
      write_register(ADDR_TAG, cfg.tag + 32'(offset));
      start_pass(abort_source(cfg, 0, 1), total - 16);
      wait_beats(total - 16);
      @(posedge pclk);
      #1.0;
      issue = edge_index(APB, $realtime) + 4;
      request_at = setup_count(issue);
      abort_at = core_take_edge(edge_time(APB, issue)) + 1;
      other_at = other_take_edge(edge_time(APB, issue)) + 1;
      known_take = window_take(abort_at - 1, other_at - 1);
      last_at = (known_take >= 0 ? known_take + 1 : abort_at) - offset;
      $display("PLAN abort_last %0d: setup %0d abort %0d last %0d", offset, request_at, abort_at, last_at);
      fork
        begin
          repeat (3) @(posedge pclk);
          #1.0;
          abort_pass();
        end
        release_beats(last_at - 15, 16);
      join
      repeat (40) @(negedge clk);
      // the setup phase is checked by its pclk edge, because a clk edge at the same time may count either way
      if (issue_index(request_time) != issue) begin
        fail($sformatf("%s: issued at pclk edge %0d, planned %0d", where, issue_index(request_time), issue));
      end

      // Where the count is known, the last beat was placed by it and the abort is checked at that take alone.
      // Otherwise an abort taken one edge off the plan, near the pclk edge, is checked at the offset it met.
      // The offset one past either end of the sweep is not modelled, so no count is learned here.
      if (known_take >= 0) begin
        abort_last_check(where, offset, known_take + 1, last_at, last_beats, report_beats, problems);
      end else begin
        string other_problems[$];
        abort_last_check(where, offset, abort_at, last_at, last_beats, report_beats, problems);
        if (problems.size() > 0 && other_at != abort_at) begin
          abort_last_check(where, offset + int'(other_at - abort_at), other_at, last_at, last_beats, report_beats,
                           other_problems);
          if (other_problems.size() == 0) begin
            problems.delete();
          end
        end
      end
      foreach (problems[index]) begin
        fail(problems[index]);
      end
      weak_pass(cfg, offset + 10, where);
    end
  endtask

  // the outcome of an abort that executes at abort_at, offset edges after the last beat's edge last_at
  function automatic void abort_last_check(string where, int offset, longint abort_at, longint last_at,
                                           int last_beats, int report_beats, output string problems[$]);
    int expected_beats = offset < 16 ? 0 : offset - 15;
    if (offset < 0 && (ready_fell_edge != abort_at + 1 || accept_edge != abort_at)) begin
      problems.push_back($sformatf("%s: cor_ready low from edge %0d and last beat at %0d, expected %0d and %0d",
                                   where, ready_fell_edge, accept_edge, abort_at + 1, abort_at));
    end
    if (offset >= 0 && accept_edge != last_at) begin
      problems.push_back($sformatf("%s: last beat at edge %0d, planned %0d", where, accept_edge, last_at));
    end
    if (last_beats_taken != last_beats || report_beats_checked - report_beats != expected_beats) begin
      problems.push_back($sformatf("%s: %0d report beats came out, expected %0d without the last", where,
                                   report_beats_checked - report_beats, expected_beats));
    end
  endfunction

  // second test of a run
  // the engine is idle and the drivers at rest when it starts, and it programs every register it uses
  task automatic follow_with(string name, longint power_up_edges);
    repeat (20) @(negedge clk);
    if (state != IDLE) begin
      fail($sformatf("test ended in state %s", state.name()));
    end
    hold_report = 0;
    ready_percent = 100;
    gap_percent = 0;
    gap_bursts = 0;
    wait_idle(20000, {"the last pass of ", current_test});
    stream_on = 0;
    repeat (20) @(negedge clk);
    watchdog_base = edge_count - power_up_edges;
    current_test = name;
  endtask

  initial begin
    longint power_up_edges;
    string refusal;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    short_run = $test$plusargs("short");
    port_digest = $test$plusargs("port_digest");
    random = new(32'(seed));
    current_test = test;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("pclk_phase=%f", pclk_phase));
    refusal = check_clocks();
    if (refusal != "") begin
      $display("BENCH FAIL %s", refusal);
      $finish;
    end
    power_up();
    power_up_edges = edge_count;

    case (test)
      "workload": test_workload();
      "gaps": test_gaps();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "refused": begin
        test_refused();
        follow_with("abort_last", power_up_edges);
        test_abort_last();
      end
      "ties": begin
        test_ties();
        follow_with("transition", power_up_edges);
        test_transition();
      end
      "saturation": test_saturation();
      "limits": test_limits();
      "tail": test_tail();
      "ghost": test_ghost();
      "reset_sweep": test_reset_sweep();
      "readback": test_readback();
      "transition": test_transition();
      "abort_last": test_abort_last();
      default: fail($sformatf("unknown test %s", test));
    endcase

    repeat (20) @(negedge clk);
    if (state != IDLE) begin
      fail($sformatf("run ended in state %s", state.name()));
    end
    $display("%s: %0d reports, %0d beats, %0d report beats, %0d APB transfers, %0d clk cycles", test, passes_done,
             beats_checked, report_beats_checked, transfers, edge_count);
    if (port_digest) begin
      $display("PORT DIGEST %016x over %0d clock edges", digest, digest_edges);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
