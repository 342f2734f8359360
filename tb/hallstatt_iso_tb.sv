// Top-level testbench of the isolation-sum engine, checked against its own model of the ports.
module hallstatt_iso_tb;

  import iso_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // LIMITS
  localparam int LATENCY_PLANNED = 13;
  localparam int LATENCY_BOUND = 16;
  localparam int EVENT_BOUND = 504;
  localparam int RESET_MINIMUM = 8;
  localparam int TOWER_OPEN_LIMIT = 8;         // edges from reset release to tower_ready
  localparam int LANE_OPEN_LIMIT = 2;          // edges from beat 95 to an open lane
  localparam int WINDOW = 3;                   // reach of the 7 by 7 window
  localparam int ERROR_LIMIT = 20;
  localparam int CASE_BEATS = 16384;
  localparam int CASE_PACKETS = 16384;

  // PLACEMENTS AND MAP STYLES
  typedef enum int {
    PLACE_UNIFORM,
    PLACE_ETA_LOW,
    PLACE_ETA_HIGH,
    PLACE_PHI_LOW,
    PLACE_PHI_HIGH,
    PLACE_OFF_MAP,
    PLACE_EDGE,
    PLACE_CENTRE,
    PLACE_FAR
  } placement_t;

  typedef enum int {
    MAP_SPARSE,
    MAP_DENSE,
    MAP_FULL,
    MAP_ZERO,
    MAP_SMALL
  } map_style_t;

  typedef enum int {
    PHASE_WAIT,
    PHASE_LOAD,
    PHASE_QUERY
  } phase_t;

  typedef struct {
    int id;
    int pt;
    int eta;
    int phi;
    int event_index;
    int accept_edge;
  } candidate_t;

  typedef struct {
    int lane;
    int id;
    int event_index;
    int accept_edge;
    int take_edge;
    int latency;
  } record_t;

  // STIMULUS
  // The generator is a class because Verilator compiles a class method once, while it inlines and
  // unrolls a module task at every call site, which made the bench too large to compile quickly.
  class stimulus;

    logic [BEAT_BITS-1:0] tower_queue [$];
    logic [BEAT_BITS-1:0] source_maps [$];     // every map pushed, in source order
    logic [PACKET_BITS-1:0] lane_queue [2][$];
    int lane_gap [2][$];
    int next_id [2] = '{0, 128};
    int generated_events = 0;
    bit event_clean [int];
    bit event_uniform [int];
    int intended_write [2][int];               // configuration as the generator intends it, no reset between

    function logic [TOWER_BITS-1:0] random_tower(map_style_t style);
      logic [ENERGY_BITS-1:0] et;
      logic [ENERGY_BITS-1:0] pt;
      case (style)
        MAP_FULL: begin
          et = '1;
          pt = '1;
        end
        MAP_ZERO: begin
          et = '0;
          pt = '0;
        end
        MAP_SMALL: begin
          et = ENERGY_BITS'(urand(0, 15));
          pt = ENERGY_BITS'(urand(0, 15));
        end
        MAP_DENSE: begin
          et = ENERGY_BITS'($urandom);
          pt = ENERGY_BITS'($urandom);
        end
        default: begin
          et = (urand(0, 99) < 60) ? '0 : ENERGY_BITS'($urandom) >> urand(0, 6);
          pt = (urand(0, 99) < 70) ? '0 : ENERGY_BITS'($urandom) >> urand(0, 6);
        end
      endcase
      return {pt, et};
    endfunction

    function logic [BEAT_BITS-1:0] random_beat(map_style_t style);
      logic [BEAT_BITS-1:0] beat;
      for (int i = 0; i < BEAT_TOWERS; i++) begin
        beat[i * TOWER_BITS +: TOWER_BITS] = random_tower(style);
      end
      return beat;
    endfunction

    function void push_map(map_style_t style);
      for (int b = 0; b < EVENT_BEATS; b++) begin
        logic [BEAT_BITS-1:0] beat;
        beat = random_beat(style);
        tower_queue.push_back(beat);
        source_maps.push_back(beat);
      end
    endfunction

    function logic [PACKET_BITS-1:0] candidate_word(int pt, int eta, int phi, int id);
      logic [PACKET_BITS-1:0] word;
      word = PACKET_BITS'({$urandom, $urandom});
      word[47:46] = KIND_CANDIDATE;
      word[45:32] = pt[PT_BITS-1:0];
      word[31:27] = eta[ETA_BITS-1:0];
      word[26:21] = phi[PHI_BITS-1:0];
      word[20:13] = id[ID_BITS-1:0];
      return word;
    endfunction

    function logic [PACKET_BITS-1:0] config_word(int address, int value);
      logic [PACKET_BITS-1:0] word;
      word = PACKET_BITS'({$urandom, $urandom});
      word[47:46] = KIND_CONFIG;
      word[45:42] = address[3:0];
      word[15:0] = value[15:0];
      return word;
    endfunction

    function logic [PACKET_BITS-1:0] kind_word(kind_t kind);
      logic [PACKET_BITS-1:0] word;
      word = PACKET_BITS'({$urandom, $urandom});
      word[47:46] = kind;
      return word;
    endfunction

    function void push_packet(int lane, logic [PACKET_BITS-1:0] word, int gap = 0);
      lane_queue[lane].push_back(word);
      lane_gap[lane].push_back(gap);
    endfunction

    function int random_pt();
      case (urand(0, 3))
        0: return urand(0, 255);
        1: return urand(0, 2047);
        2: return urand(0, 8191);
        default: return urand(0, 16383);
      endcase
    endfunction

    function void place(placement_t placement, output int eta, output int phi);
      eta = urand(0, MAP_ETA - 1);
      phi = urand(0, MAP_PHI - 1);
      case (placement)
        PLACE_ETA_LOW: eta = urand(0, TILE_ETA - WINDOW - 1);
        PLACE_ETA_HIGH: eta = urand(MAP_ETA - TILE_ETA + WINDOW, MAP_ETA - 1);
        PLACE_PHI_LOW: phi = urand(0, 2 * TILE_PHI - WINDOW - 1);
        PLACE_PHI_HIGH: phi = urand(2 * TILE_PHI + WINDOW, MAP_PHI - 1);
        PLACE_OFF_MAP: begin
          case (urand(0, 2))
            0: begin
              eta = urand(MAP_ETA, 31);
              phi = urand(0, 63);
            end
            1: phi = urand(MAP_PHI, 63);
            default: begin
              eta = urand(MAP_ETA, MAP_ETA + WINDOW);
              phi = urand(MAP_PHI, MAP_PHI + WINDOW);
            end
          endcase
        end
        PLACE_EDGE: begin
          if (urand(0, 1) == 1) begin
            eta = (urand(0, 1) == 1) ? urand(0, 1) : urand(MAP_ETA - 2, MAP_ETA - 1);
          end
          else begin
            phi = (urand(0, 1) == 1) ? urand(0, 1) : urand(MAP_PHI - 2, MAP_PHI - 1);
          end
        end
        PLACE_CENTRE: begin
          eta = urand(TILE_ETA + 1, 2 * TILE_ETA - 2);
          phi = urand(TILE_PHI + 1, 2 * TILE_PHI - 2);
        end
        PLACE_FAR: begin
          if (urand(0, 1) == 1) begin
            eta = urand(MAP_ETA + WINDOW + 1, 31);
          end
          else begin
            phi = urand(MAP_PHI + WINDOW + 1, 63);
          end
        end
        default: begin
        end
      endcase
    endfunction

    function void push_candidate(int lane, int pt, int eta, int phi, int gap = 0);
      push_packet(lane, candidate_word(pt, eta, phi, next_id[lane]), gap);
      next_id[lane] = (next_id[lane] + 1) % 256;
    endfunction

    function void push_candidates(int lane, int count, placement_t placement);
      for (int k = 0; k < count; k++) begin
        int eta;
        int phi;
        place(placement, eta, phi);
        push_candidate(lane, random_pt(), eta, phi);
      end
    endfunction

    // Candidates with configuration packets spread through them.
    function void push_mixed(int lane, int count, placement_t placement, int configs);
      int slot [$];
      for (int k = 0; k < configs; k++) begin
        slot.push_back(urand(0, count));
      end
      for (int k = 0; k <= count; k++) begin
        foreach (slot[s]) begin
          if (slot[s] == k) begin
            push_random_config(lane);
          end
        end
        if (k < count) begin
          int eta;
          int phi;
          place(placement, eta, phi);
          push_candidate(lane, random_pt(), eta, phi);
        end
      end
    endfunction

    function void push_random_config(int lane);
      int address;
      int value;
      address = urand(0, 5);
      case (address)
        0: value = urand(0, 4);
        1: value = urand(4, 15);
        2: value = urand(0, 40);
        3: value = urand(0, 255);
        default: value = $urandom;
      endcase
      push_packet(lane, config_word(address, value));
    endfunction

    function void push_end(int lane, int gap = 0);
      push_packet(lane, kind_word(KIND_END), gap);
    endfunction

    function void close_event(bit clean, bit uniform);
      if (clean) begin
        event_clean[generated_events] = 1'b1;
      end
      if (uniform) begin
        event_uniform[generated_events] = 1'b1;
      end
      generated_events++;
    endfunction

    function void push_config(int lane, int address, int value, int event_index, int gap = 0);
      push_packet(lane, config_word(address, value), gap);
      if (address < 4) begin
        intended_write[lane][event_index * 4 + address] = stored_value(address, value);
      end
    endfunction

    function void intended_config(int event_index, output int setting [4]);
      for (int a = 0; a < 4; a++) begin
        setting[a] = reset_value(a);
      end
      for (int j = 0; j < event_index; j++) begin
        for (int a = 0; a < 4; a++) begin
          if (intended_write[1].exists(j * 4 + a)) begin
            setting[a] = intended_write[1][j * 4 + a];
          end
          else if (intended_write[0].exists(j * 4 + a)) begin
            setting[a] = intended_write[0][j * 4 + a];
          end
        end
      end
    endfunction

    // Finds the pt at which the flag turns on one source map.
    function int boundary_pt(int map_index, int setting [4], int eta, int phi);
      int low;
      int high;
      logic [RESULT_BITS-1:0] result;
      low = 0;
      high = 16383;
      result = isolation(source_maps, map_index, setting, high, eta, phi, 0);
      if (!result[16]) begin
        return -1;
      end
      while (low < high) begin
        int middle;
        middle = (low + high) / 2;
        result = isolation(source_maps, map_index, setting, middle, eta, phi, 0);
        if (result[16]) begin
          high = middle;
        end
        else begin
          low = middle + 1;
        end
      end
      return low;
    endfunction

    // Pushes a candidate just isolated and one just not, where the map allows.
    function void push_pair_at(int lane, int map_index, int setting [4], int eta, int phi);
      int pt;
      pt = boundary_pt(map_index, setting, eta, phi);
      if (pt > 0) begin
        push_candidate(lane, pt, eta, phi);
        push_candidate(lane, pt - 1, eta, phi);
      end
      else begin
        push_candidate(lane, 0, eta, phi);
      end
    endfunction

    // The generator's events follow its maps, with no reset between.
    function void push_boundary_pair(int lane, int event_index, int eta, int phi);
      int setting [4];
      intended_config(event_index, setting);
      push_pair_at(lane, event_index, setting, eta, phi);
    endfunction

    function int urand(int low, int high);
      return int'($urandom_range(high, low));
    endfunction

    function int reset_value(int address);
      case (address)
        0: return 1;
        1: return 10;
        2: return 6;
        default: return 26;
      endcase
    endfunction

    function int stored_value(int address, int value);
      if (address < 2) begin
        return (value > 15) ? 15 : value;
      end
      return value & 255;
    endfunction

    function int tower_energy(logic [BEAT_BITS-1:0] beat, int row);
      logic [TOWER_BITS-1:0] tower;
      tower = beat[(row % BEAT_TOWERS) * TOWER_BITS +: TOWER_BITS];
      return int'(tower[ENERGY_BITS-1:0]) + int'(tower[TOWER_BITS-1:ENERGY_BITS]);
    endfunction

    function int beat_index(int row, int column);
      return (row / BEAT_TOWERS) * MAP_PHI + column;
    endfunction

    // The port model calls it on the beats taken, the generator on the maps pushed.
    function logic [RESULT_BITS-1:0] isolation(ref logic [BEAT_BITS-1:0] beats [$], input int map_index,
                                               int setting [4], int pt, int eta, int phi, int id);
      int total;
      int count;
      int iso;
      int threshold;
      logic [BEAT_BITS-1:0] beat;
      total = 0;
      count = 0;
      for (int row = eta - WINDOW; row <= eta + WINDOW; row++) begin
        for (int column = phi - WINDOW; column <= phi + WINDOW; column++) begin
          int distance;
          if (row < 0 || row >= MAP_ETA || column < 0 || column >= MAP_PHI) begin
            continue;
          end
          distance = (row - eta) * (row - eta) + (column - phi) * (column - phi);
          if (distance < setting[0] || distance > setting[1]) begin
            continue;
          end
          beat = beats[map_index * EVENT_BEATS + beat_index(row, column)];
          total += tower_energy(beat, row);
          count++;
        end
      end
      iso = total - pt - setting[2] * count;
      if (iso < 0) begin
        iso = 0;
      end
      threshold = (setting[3] * pt) >> 7;
      return {id[7:0], (iso <= threshold) ? 1'b1 : 1'b0, (iso > 65535) ? 16'hffff : iso[15:0]};
    endfunction

    function logic [TILES-1:0] tile_mask(int eta, int phi);
      logic [TILES-1:0] mask;
      mask = '0;
      for (int row = eta - WINDOW; row <= eta + WINDOW; row++) begin
        for (int column = phi - WINDOW; column <= phi + WINDOW; column++) begin
          if (row >= 0 && row < MAP_ETA && column >= 0 && column < MAP_PHI) begin
            mask[(row / TILE_ETA) * TILE_COLS + column / TILE_PHI] = 1'b1;
          end
        end
      end
      return mask;
    endfunction

    function void config_candidates(int event_index);
      for (int lane = 0; lane < 2; lane++) begin
        push_candidates(lane, 10, PLACE_UNIFORM);
        for (int k = 0; k < 3; k++) begin
          int eta;
          int phi;
          place(PLACE_UNIFORM, eta, phi);
          push_boundary_pair(lane, event_index, eta, phi);
        end
      end
    endfunction

    function void config_ends();
      push_end(0);
      push_end(1);
      close_event(0, 0);
    endfunction

    function void push_spot(int lane, int eta, int phi);
      push_candidate(lane, random_pt(), eta, phi);
    endfunction

    function void geometry_spots();
      int corner_eta [4] = '{TILE_ETA - 1, TILE_ETA, 2 * TILE_ETA - 1, 2 * TILE_ETA};
      for (int i = 0; i < 4; i++) begin
        for (int p = 1; p < TILE_COLS; p++) begin
          push_spot(0, corner_eta[i], p * TILE_PHI - 1);
          push_spot(1, corner_eta[i], p * TILE_PHI);
        end
      end
      for (int k = 0; k < 8; k++) begin
        int eta;
        int phi;
        place(PLACE_EDGE, eta, phi);
        push_spot(k % 2, eta, phi);
      end
      push_spot(0, 0, 0);
      push_spot(1, 0, MAP_PHI - 1);
      push_spot(0, MAP_ETA - 1, 0);
      push_spot(1, MAP_ETA - 1, MAP_PHI - 1);
      for (int k = 0; k < 4; k++) begin
        push_spot(0, MAP_ETA + k, urand(0, MAP_PHI - 1));
        push_spot(1, urand(0, MAP_ETA - 1), MAP_PHI + k);
      end
      push_spot(0, 31, 63);
      push_spot(1, MAP_ETA + 1, MAP_PHI + 1);
      push_spot(0, urand(0, MAP_ETA - 1), 63);
      push_spot(1, 31, urand(0, MAP_PHI - 1));
      push_packet(0, kind_word(KIND_RESERVED));
      push_packet(1, kind_word(KIND_RESERVED));
      push_candidates(0, 6, PLACE_OFF_MAP);
      push_candidates(1, 6, PLACE_OFF_MAP);
    endfunction

    // An event on a new map with its flag edges taken at the given setting. Small pt keeps iso above
    // zero, so that rho and the radii show in the sums.
    function void setting_event(int setting [4]);
      int map_index;
      push_map(MAP_SPARSE);
      map_index = source_maps.size() / EVENT_BEATS - 1;
      for (int lane = 0; lane < 2; lane++) begin
        for (int k = 0; k < 6; k++) begin
          int eta;
          int phi;
          place(PLACE_UNIFORM, eta, phi);
          push_candidate(lane, urand(0, 63), eta, phi);
          place(PLACE_UNIFORM, eta, phi);
          push_pair_at(lane, map_index, setting, eta, phi);
        end
        push_end(lane);
      end
    endfunction

    function void reset_setting_event();
      int setting [4];
      for (int a = 0; a < 4; a++) begin
        setting[a] = reset_value(a);
      end
      setting_event(setting);
    endfunction

    function void random_traffic(int events);
      for (int e = 0; e < events; e++) begin
        push_map(MAP_DENSE);
        push_mixed(0, urand(0, 40), PLACE_UNIFORM, urand(0, 2));
        push_end(0);
        push_mixed(1, urand(0, 40), PLACE_UNIFORM, urand(0, 2));
        push_end(1);
      end
    endfunction

  endclass

  stimulus source = new();

  // PORTS
  logic clk_core = 1'b0;
  logic rst_n = 1'b0;
  logic [1:0] cand_valid = '0;
  logic [PACKET_BITS-1:0] cand_data [2] = '{'0, '0};
  logic cand0_ready;
  logic cand1_ready;
  logic tower_valid = 1'b0;
  logic tower_ready;
  logic [BEAT_BITS-1:0] tower_data = '0;
  logic res0_valid;
  logic res1_valid;
  logic [1:0] res_ready = '0;
  logic [RESULT_BITS-1:0] res0_data;
  logic [RESULT_BITS-1:0] res1_data;
  logic scan_en = 1'b0;
  logic [TOP_CHAINS-1:0] scan_in = '0;
  logic [TOP_CHAINS-1:0] scan_out;

  wire [1:0] cand_ready = {cand1_ready, cand0_ready};
  wire [1:0] res_valid = {res1_valid, res0_valid};
  wire [RESULT_BITS-1:0] res_data [2];

  assign res_data[0] = res0_data;
  assign res_data[1] = res1_data;

  hallstatt_iso dut (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .cand0_valid(cand_valid[0]),
    .cand0_ready(cand0_ready),
    .cand0_data(cand_data[0]),
    .cand1_valid(cand_valid[1]),
    .cand1_ready(cand1_ready),
    .cand1_data(cand_data[1]),
    .tower_valid(tower_valid),
    .tower_ready(tower_ready),
    .tower_data(tower_data),
    .res0_valid(res0_valid),
    .res0_ready(res_ready[0]),
    .res0_data(res0_data),
    .res1_valid(res1_valid),
    .res1_ready(res_ready[1]),
    .res1_data(res1_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CLOCK
  realtime half_period;

  initial begin
    real period;
    if (!$value$plusargs("period_ns=%f", period)) begin
      period = 0.892;
    end
    half_period = period / 2.0;
    forever begin
      #(half_period) clk_core = ~clk_core;
    end
  end

  // RUN CONTROL
  string test_name;
  int seed;
  int errors = 0;
  int edge_count = 0;
  int watchdog_edges = 20000;
  bit verbose_resets = 1'b0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0.3f ns edge %0d test %s: %s", $realtime, edge_count, test_name, message);
    if (errors >= ERROR_LIMIT) begin
      $display("too many errors, run stopped");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // SOURCES AND SINKS
  int tower_gap_percent = 0;
  int tower_every = 1;                         // offer a beat only on every n-th edge
  int tower_fill_until = 0;                    // beats since reset that the source makes up when dry
  int source_beats = 0;                        // beats handed over by the source since the start
  bit sources_in_reset = 1'b0;
  int lane_idle [2] = '{0, 0};
  int lane_gap_percent [2] = '{0, 0};
  int ready_percent [2] = '{100, 100};
  int ready_pattern_length [2] = '{0, 0};
  logic [7:0] ready_pattern [2] = '{8'd0, 8'd0};
  int ready_force [2] = '{-1, -1};             // -1 when not forced
  int ready_step [2] = '{0, 0};

  // MODEL STATE
  phase_t phase;
  int current_event;                           // event whose LOAD or QUERY is under way
  int beats_taken;
  logic [BEAT_BITS-1:0] taken_beats [$];
  int query_start [int];                       // edge that took beat 95 of each event
  int first_beat [int];
  int last_result [int];
  int pending_results [int];
  int lane_event [2];
  int ahead [2];                               // packets accepted ahead of the current event
  int packets_of [2][int];
  int end_edge_of [2][int];
  int config_write [2][int];                   // event * 4 + address
  int config_edge [2][int];                    // edge of the last write, same keys
  bit lane_opened [2];
  candidate_t expected [2][$];
  logic [RESULT_BITS-1:0] case_expected [2][$];
  bit case_mode = 1'b0;
  bit previous_rst_n = 1'b1;
  int release_edge = 0;
  int tower_open_delay = 0;
  bit held_valid [2];
  logic [RESULT_BITS-1:0] held_data [2];
  record_t records [$];
  int source_beat_at_map;                      // source beat index of the first beat after reset

  // RESET BOOKKEEPING
  int reset_count = 0;
  int reset_edges;
  int discarded_beats;
  int discarded_packets [2];
  int discarded_results [2];
  int late_handshakes;

  // EVENT FLAGS OF THE GENERATOR
  int figure_clean_event = 0;

  // MODEL FUNCTIONS
  function automatic void active_config(int event_index, output int setting [4]);
    for (int a = 0; a < 4; a++) begin
      setting[a] = source.reset_value(a);
    end
    for (int j = 0; j < event_index; j++) begin
      for (int a = 0; a < 4; a++) begin
        if (config_write[1].exists(j * 4 + a)) begin
          setting[a] = config_write[1][j * 4 + a];
        end
        else if (config_write[0].exists(j * 4 + a)) begin
          setting[a] = config_write[0][j * 4 + a];
        end
      end
    end
  endfunction

  function automatic void flush_model();
    phase = PHASE_WAIT;
    current_event = 0;
    beats_taken = 0;
    taken_beats.delete();
    query_start.delete();
    first_beat.delete();
    last_result.delete();
    pending_results.delete();
    for (int lane = 0; lane < 2; lane++) begin
      lane_event[lane] = 0;
      ahead[lane] = 0;
      packets_of[lane].delete();
      end_edge_of[lane].delete();
      config_write[lane].delete();
      config_edge[lane].delete();
      lane_opened[lane] = 1'b0;
      expected[lane].delete();
      held_valid[lane] = 1'b0;
    end
    source_beat_at_map = -1;
  endfunction

  // RESULT PORTS
  function automatic void take_result(int lane);
    candidate_t candidate;
    logic [RESULT_BITS-1:0] want;
    logic [RESULT_BITS-1:0] seen;
    int setting [4];
    int start;
    int latency;
    record_t record;
    seen = res_data[lane];
    candidate = expected[lane].pop_front();
    if (!query_start.exists(candidate.event_index) || beats_taken < (candidate.event_index + 1) * EVENT_BEATS) begin
      fail($sformatf("res%0d result id %0d of event %0d taken before the event's map was complete",
                     lane, candidate.id, candidate.event_index));
      return;
    end
    active_config(candidate.event_index, setting);
    want = source.isolation(taken_beats, candidate.event_index, setting, candidate.pt, candidate.eta, candidate.phi, candidate.id);
    if (seen !== want) begin
      fail($sformatf("res%0d event %0d candidate (pt %0d eta %0d phi %0d): want id %0d isolated %0d sum %0d, seen id %0d isolated %0d sum %0d",
                     lane, candidate.event_index, candidate.pt, candidate.eta, candidate.phi,
                     want[24:17], want[16], want[15:0], seen[24:17], seen[16], seen[15:0]));
    end
    if (case_mode) begin
      if (case_expected[lane].size() == 0) begin
        fail($sformatf("res%0d result beyond the model's vectors", lane));
      end
      else begin
        logic [RESULT_BITS-1:0] vector;
        vector = case_expected[lane].pop_front();
        if (seen !== vector) begin
          fail($sformatf("res%0d differs from the model's vector: want %07h, seen %07h", lane, vector, seen));
        end
      end
    end
    start = (candidate.accept_edge > query_start[candidate.event_index]) ? candidate.accept_edge
                                                                          : query_start[candidate.event_index];
    latency = edge_count - start;
    if (latency < LATENCY_PLANNED) begin
      fail($sformatf("res%0d id %0d taken %0d cycles after its start edge, below the pipeline's %0d",
                     lane, candidate.id, latency, LATENCY_PLANNED));
    end
    if (source.event_clean.exists(candidate.event_index)) begin
      if (latency > LATENCY_BOUND) begin
        fail($sformatf("res%0d id %0d latency %0d without contention, bound %0d", lane, candidate.id, latency, LATENCY_BOUND));
      end
      else if (latency != LATENCY_PLANNED) begin
        fail($sformatf("res%0d id %0d latency %0d without contention or back-pressure, planned %0d",
                       lane, candidate.id, latency, LATENCY_PLANNED));
      end
    end
    last_result[candidate.event_index] = edge_count;
    pending_results[candidate.event_index]--;
    record.lane = lane;
    record.id = candidate.id;
    record.event_index = candidate.event_index;
    record.accept_edge = candidate.accept_edge;
    record.take_edge = edge_count;
    record.latency = latency;
    records.push_back(record);
  endfunction

  function automatic void check_results();
    for (int lane = 0; lane < 2; lane++) begin
      if (held_valid[lane]) begin
        if (!res_valid[lane]) begin
          fail($sformatf("res%0d_valid fell before its result was taken", lane));
        end
        else if (res_data[lane] !== held_data[lane]) begin
          fail($sformatf("res%0d_data changed from %07h to %07h while not taken", lane, held_data[lane], res_data[lane]));
        end
      end
      if (res_valid[lane] !== 1'b0 && res_valid[lane] !== 1'b1) begin
        fail($sformatf("res%0d_valid unknown", lane));
      end
      if (res_valid[lane]) begin
        if (expected[lane].size() == 0) begin
          fail($sformatf("res%0d_valid high with no candidate outstanding (data %07h)", lane, res_data[lane]));
        end
        else if (res_ready[lane]) begin
          take_result(lane);
        end
      end
      held_valid[lane] = res_valid[lane] && !res_ready[lane];
      held_data[lane] = res_data[lane];
    end
  endfunction

  // TOWER PORT
  function automatic void check_tower();
    case (phase)
      PHASE_WAIT: begin
        if (tower_ready) begin
          phase = PHASE_LOAD;
          tower_open_delay = edge_count - release_edge;
        end
        else if (edge_count - release_edge >= TOWER_OPEN_LIMIT) begin
          fail($sformatf("tower_ready still low %0d edges after reset was released", edge_count - release_edge));
          phase = PHASE_LOAD;
        end
      end
      PHASE_LOAD: begin
        if (!tower_ready) begin
          fail($sformatf("tower_ready low in LOAD after %0d beats of event %0d", beats_taken % EVENT_BEATS, current_event));
        end
      end
      default: begin
        if (tower_ready) begin
          int last_end;
          if (!end_edge_of[0].exists(current_event) || !end_edge_of[1].exists(current_event)) begin
            fail($sformatf("tower_ready rose in QUERY of event %0d before both lanes sent their end of event", current_event));
          end
          else begin
            last_end = end_edge_of[0][current_event];
            if (end_edge_of[1][current_event] > last_end) begin
              last_end = end_edge_of[1][current_event];
            end
            if (edge_count < last_end + 2) begin
              fail($sformatf("tower_ready rose %0d edges after the last end of event %0d was accepted",
                             edge_count - last_end, current_event));
            end
          end
          if (edge_count < query_start[current_event] + 2) begin
            fail("tower_ready rose in the cycle after beat 95");
          end
          current_event++;
          phase = PHASE_LOAD;
          for (int lane = 0; lane < 2; lane++) begin
            ahead[lane] = 0;
            for (int e = current_event + 1; e <= lane_event[lane]; e++) begin
              if (packets_of[lane].exists(e)) begin
                ahead[lane] += packets_of[lane][e];
              end
            end
          end
        end
      end
    endcase

    if (tower_valid && tower_ready) begin
      if (phase != PHASE_LOAD) begin
        fail("beat taken outside LOAD");
      end
      if (beats_taken == 0) begin
        source_beat_at_map = source_beats;
      end
      if (beats_taken % EVENT_BEATS == 0) begin
        first_beat[beats_taken / EVENT_BEATS] = edge_count;
      end
      taken_beats.push_back(tower_data);
      beats_taken++;
      if (beats_taken % EVENT_BEATS == 0) begin
        if (beats_taken / EVENT_BEATS - 1 != current_event) begin
          fail($sformatf("map %0d completed during event %0d", beats_taken / EVENT_BEATS - 1, current_event));
        end
        query_start[current_event] = edge_count;
        phase = PHASE_QUERY;
        lane_opened[0] = 1'b0;
        lane_opened[1] = 1'b0;
      end
    end
  endfunction

  // CANDIDATE LANES
  function automatic void accept_packet(int lane);
    logic [PACKET_BITS-1:0] word;
    int event_index;
    word = cand_data[lane];
    event_index = lane_event[lane];
    if (event_index > current_event) begin
      if (ahead[lane] > 0) begin
        fail($sformatf("cand%0d took a second packet after its end of event", lane));
      end
      ahead[lane]++;
    end
    if (packets_of[lane].exists(event_index)) begin
      packets_of[lane][event_index]++;
    end
    else begin
      packets_of[lane][event_index] = 1;
    end
    case (word[47:46])
      2'd0: begin
        candidate_t candidate;
        candidate.id = int'(word[20:13]);
        candidate.pt = int'(word[45:32]);
        candidate.eta = int'(word[31:27]);
        candidate.phi = int'(word[26:21]);
        candidate.event_index = event_index;
        candidate.accept_edge = edge_count;
        expected[lane].push_back(candidate);
        if (pending_results.exists(event_index)) begin
          pending_results[event_index]++;
        end
        else begin
          pending_results[event_index] = 1;
        end
      end
      2'd1: begin
        int address;
        address = int'(word[45:42]);
        if (address < 4) begin
          config_write[lane][event_index * 4 + address] = source.stored_value(address, int'(word[15:0]));
          config_edge[lane][event_index * 4 + address] = edge_count;
        end
      end
      2'd2: begin
        end_edge_of[lane][event_index] = edge_count;
        lane_event[lane]++;
      end
      default: begin
      end
    endcase
  endfunction

  function automatic void check_lanes();
    for (int lane = 0; lane < 2; lane++) begin
      bit serving;
      bit ended;
      serving = phase == PHASE_QUERY && lane_event[lane] == current_event && edge_count > query_start[current_event];
      ended = phase == PHASE_QUERY && lane_event[lane] > current_event && ahead[lane] == 0;
      if (cand_ready[lane] !== 1'b0 && cand_ready[lane] !== 1'b1) begin
        fail($sformatf("cand%0d_ready unknown", lane));
      end
      if (cand_ready[lane] && !serving && !ended) begin
        if (phase == PHASE_QUERY) begin
          fail($sformatf("cand%0d_ready high after the lane's end of event and the packet after it", lane));
        end
        else begin
          fail($sformatf("cand%0d_ready high outside QUERY", lane));
        end
      end
      if (serving && cand_ready[lane]) begin
        lane_opened[lane] = 1'b1;
      end
      if (serving && !lane_opened[lane] && edge_count == query_start[current_event] + LANE_OPEN_LIMIT) begin
        fail($sformatf("cand%0d_ready not raised within %0d edges of QUERY", lane, LANE_OPEN_LIMIT));
      end
      if (serving && source.event_clean.exists(current_event) && cand_valid[lane] && !cand_ready[lane]
          && edge_count > query_start[current_event] + LANE_OPEN_LIMIT) begin
        fail($sformatf("cand%0d stalled in an event without contention", lane));
      end
      if (cand_valid[lane] && cand_ready[lane]) begin
        accept_packet(lane);
      end
    end
  endfunction

  // RESET EDGES
  function automatic string open_inputs();
    string names;
    names = "";
    if (tower_ready !== 1'b0) begin
      names = {names, " tower_ready"};
    end
    for (int lane = 0; lane < 2; lane++) begin
      if (cand_ready[lane] !== 1'b0) begin
        names = {names, $sformatf(" cand%0d_ready", lane)};
      end
    end
    return names;
  endfunction

  function automatic void check_reset_edge();
    if (previous_rst_n) begin
      if (open_inputs() != "") begin
        fail($sformatf("high at the first edge that samples rst_n low:%s", open_inputs()));
      end
      reset_count++;
      reset_edges = 0;
      late_handshakes = 0;
      discarded_beats = (tower_valid && tower_ready) ? 1 : 0;
      for (int lane = 0; lane < 2; lane++) begin
        discarded_packets[lane] = (cand_valid[lane] && cand_ready[lane]) ? 1 : 0;
        discarded_results[lane] = (res_valid[lane] && res_ready[lane]) ? 1 : 0;
      end
      flush_model();
    end
    else begin
      if (tower_ready !== 1'b0 || cand_ready !== 2'b00 || res_valid !== 2'b00) begin
        fail($sformatf("port open in reset: tower_ready %b cand_ready %b res_valid %b", tower_ready, cand_ready, res_valid));
      end
      if (tower_valid && tower_ready) begin
        late_handshakes++;
      end
      for (int lane = 0; lane < 2; lane++) begin
        if (cand_valid[lane] && cand_ready[lane]) begin
          late_handshakes++;
        end
        if (res_valid[lane] && res_ready[lane]) begin
          late_handshakes++;
        end
      end
    end
    reset_edges++;
  endfunction

  function automatic void check_release();
    if (reset_edges < RESET_MINIMUM && reset_count > 1) begin
      fail($sformatf("bench reset of %0d edges, below the minimum", reset_edges));
    end
    if (late_handshakes != 0) begin
      fail($sformatf("%0d handshakes after the first reset edge", late_handshakes));
    end
    if (verbose_resets) begin
      $display("reset %0d: %0d edges low, discarded at the first edge: beat %0d, cand0 %0d, cand1 %0d, res0 %0d, res1 %0d, later handshakes %0d",
               reset_count, reset_edges, discarded_beats, discarded_packets[0], discarded_packets[1],
               discarded_results[0], discarded_results[1], late_handshakes);
    end
    release_edge = edge_count;
  endfunction

  // EDGE MONITOR AND DRIVERS
  logic next_tower_valid;
  logic [BEAT_BITS-1:0] next_tower_data;
  logic [1:0] next_cand_valid;
  logic [PACKET_BITS-1:0] next_cand_data [2];
  logic [1:0] next_res_ready;

  always @(posedge clk_core) begin
    edge_count++;
    if (edge_count > watchdog_edges) begin
      fail($sformatf("watchdog: run not finished after %0d edges", watchdog_edges));
      $display("BENCH FAIL");
      $finish;
    end

    if (!rst_n) begin
      check_reset_edge();
    end
    else begin
      if (!previous_rst_n) begin
        check_release();
      end
      check_results();
      check_tower();
      check_lanes();
    end
    if (scan_out !== '0) begin
      fail($sformatf("scan_out %b in functional mode", scan_out));
    end
    previous_rst_n = rst_n;
    if (tower_valid && tower_ready) begin
      source_beats++;
    end

    drive_tower();
    drive_lanes();
    drive_sinks();
    tower_valid <= next_tower_valid;
    tower_data <= next_tower_data;
    cand_valid <= next_cand_valid;
    cand_data <= next_cand_data;
    res_ready <= next_res_ready;
  end

  function automatic void drive_tower();
    bit offer;
    if (tower_valid && tower_ready) begin
      void'(source.tower_queue.pop_front());
    end
    else if (tower_valid && !sources_in_reset) begin
      next_tower_valid = 1'b1;
      next_tower_data = tower_data;
      return;
    end
    if (sources_in_reset) begin
      source.tower_queue.delete();
    end
    if (source.tower_queue.size() == 0 && beats_taken < tower_fill_until) begin
      source.tower_queue.push_back(source.random_beat(MAP_SPARSE));
    end
    offer = source.tower_queue.size() > 0 && source.urand(0, 99) >= tower_gap_percent;
    if (tower_every > 1 && (edge_count % tower_every) != 0) begin
      offer = 1'b0;
    end
    next_tower_valid = offer;
    next_tower_data = offer ? source.tower_queue[0] : source.random_beat(MAP_DENSE);
  endfunction

  function automatic void drive_lanes();
    for (int lane = 0; lane < 2; lane++) begin
      bit offer;
      if (cand_valid[lane] && cand_ready[lane]) begin
        void'(source.lane_queue[lane].pop_front());
        void'(source.lane_gap[lane].pop_front());
        lane_idle[lane] = 0;
      end
      else if (cand_valid[lane] && !sources_in_reset) begin
        next_cand_valid[lane] = 1'b1;
        next_cand_data[lane] = cand_data[lane];
        continue;
      end
      if (sources_in_reset) begin
        source.lane_queue[lane].delete();
        source.lane_gap[lane].delete();
      end
      offer = 1'b0;
      if (source.lane_queue[lane].size() > 0) begin
        if (lane_idle[lane] >= source.lane_gap[lane][0] && source.urand(0, 99) >= lane_gap_percent[lane]) begin
          offer = 1'b1;
        end
        else begin
          lane_idle[lane]++;
        end
      end
      next_cand_valid[lane] = offer;
      next_cand_data[lane] = offer ? source.lane_queue[lane][0] : PACKET_BITS'({$urandom, $urandom});
    end
  endfunction

  function automatic void drive_sinks();
    for (int lane = 0; lane < 2; lane++) begin
      bit ready;
      if (ready_force[lane] >= 0) begin
        ready = ready_force[lane] != 0;
      end
      else if (ready_pattern_length[lane] > 0) begin
        ready = ready_pattern[lane][ready_step[lane] % ready_pattern_length[lane]];
      end
      else begin
        ready = source.urand(0, 99) < ready_percent[lane];
      end
      ready_step[lane]++;
      next_res_ready[lane] = ready;
    end
  endfunction

  // SEQUENCING
  task automatic cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  // The first edge that samples the reset is the next rising edge.
  task automatic reset_now(int length, bit drop_sources);
    rst_n = 1'b0;
    sources_in_reset = drop_sources;
    repeat (length) @(negedge clk_core);
    rst_n = 1'b1;
    sources_in_reset = 1'b0;
  endtask

  task automatic apply_reset(int length, bit drop_sources);
    @(negedge clk_core);
    reset_now(length, drop_sources);
  endtask

  task automatic set_sinks(int percent);
    for (int lane = 0; lane < 2; lane++) begin
      ready_force[lane] = -1;
      ready_pattern_length[lane] = 0;
      ready_percent[lane] = percent;
    end
  endtask

  task automatic wait_phase(phase_t wanted, int event_index, int limit = 4000);
    int waited;
    waited = 0;
    while (!(phase == wanted && current_event == event_index && rst_n)) begin
      @(negedge clk_core);
      waited++;
      if (waited > limit) begin
        fail($sformatf("phase %s of event %0d not reached", wanted.name(), event_index));
        return;
      end
    end
  endtask

  task automatic wait_results(int event_index);
    while (!pending_results.exists(event_index) || pending_results[event_index] != 0) begin
      @(negedge clk_core);
    end
  endtask

  function automatic int outstanding();
    return expected[0].size() + expected[1].size();
  endfunction

  // Waits for the sources to empty and every result to leave, closing open events on both lanes.
  task automatic drain(int limit = 6000);
    int waited;
    int target;
    waited = 0;
    while (source.lane_queue[0].size() + source.lane_queue[1].size() != 0 || cand_valid != 2'b00) begin
      @(negedge clk_core);
      waited++;
      if (waited > limit) begin
        fail("sources did not empty");
        return;
      end
    end
    target = lane_event[0] > lane_event[1] ? lane_event[0] : lane_event[1];
    for (int lane = 0; lane < 2; lane++) begin
      foreach (expected[lane][k]) begin
        if (expected[lane][k].event_index >= target) begin
          target = expected[lane][k].event_index + 1;
        end
      end
    end
    tower_fill_until = target * EVENT_BEATS;
    for (int lane = 0; lane < 2; lane++) begin
      for (int e = lane_event[lane]; e < target; e++) begin
        source.push_end(lane);
      end
    end
    while (outstanding() != 0 || source.lane_queue[0].size() + source.lane_queue[1].size() != 0) begin
      @(negedge clk_core);
      waited++;
      if (waited > limit) begin
        fail($sformatf("results outstanding at the end: res0 %0d, res1 %0d", expected[0].size(), expected[1].size()));
        return;
      end
    end
    cycles(24);
  endtask

  task automatic start_run();
    cycles(2);
    apply_reset(10, 1'b1);
  endtask

  task automatic finish_run();
    if (outstanding() != 0) begin
      fail($sformatf("%0d results never left", outstanding()));
    end
    if (case_mode && case_expected[0].size() + case_expected[1].size() != 0) begin
      fail($sformatf("model vectors not matched: res0 %0d, res1 %0d left", case_expected[0].size(), case_expected[1].size()));
    end
    $display("%0d results checked, %0d beats taken by the source's count, %0d edges", records.size(), source_beats, edge_count);
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // RECORD QUERIES
  function automatic int take_edges(int lane, int event_index, output int edges [$]);
    edges.delete();
    foreach (records[k]) begin
      if (records[k].lane == lane && records[k].event_index == event_index) begin
        edges.push_back(records[k].take_edge);
      end
    end
    return edges.size();
  endfunction

  // A candidate held over from the event before starts at beat 95, and the lane opens a cycle or two
  // later, so the gap after such a first result is not checked.
  function automatic void check_consecutive(int lane, int event_index, string what);
    int edges [$];
    int from;
    void'(take_edges(lane, event_index, edges));
    if (edges.size() == 0) begin
      fail($sformatf("%s: no results on lane %0d", what, lane));
      return;
    end
    from = 1;
    foreach (records[k]) begin
      if (records[k].lane == lane && records[k].event_index == event_index) begin
        if (records[k].accept_edge <= query_start[event_index]) begin
          from = 2;
        end
        break;
      end
    end
    for (int k = from; k < edges.size(); k++) begin
      if (edges[k] != edges[k - 1] + 1) begin
        fail($sformatf("%s: res%0d result %0d taken %0d edges after the one before", what, lane, k, edges[k] - edges[k - 1]));
        return;
      end
    end
  endfunction

  // WORKLOAD
  task automatic run_workload();
    int latency_worst;
    int event_worst;
    int clean_cycles;
    int load_events;

    watchdog_edges = 12000;
    set_sinks(100);
    start_run();

    // uniform, first after reset
    source.push_map(MAP_SPARSE);
    source.push_candidates(0, 64, PLACE_UNIFORM);
    source.push_candidates(1, 64, PLACE_UNIFORM);
    source.push_end(0);
    source.push_end(1);
    source.close_event(0, 1);

    // clean event of the figure
    figure_clean_event = source.generated_events;
    source.push_map(MAP_SPARSE);
    source.push_candidates(0, 64, PLACE_ETA_LOW);
    source.push_candidates(1, 64, PLACE_ETA_HIGH);
    source.push_end(0);
    source.push_end(1);
    source.close_event(1, 0);

    // clean with configuration mid-event
    source.push_map(MAP_DENSE);
    source.push_mixed(0, 60, PLACE_PHI_LOW, 3);
    source.push_mixed(1, 60, PLACE_PHI_HIGH, 3);
    source.push_end(0);
    source.push_end(1);
    source.close_event(1, 0);

    for (int k = 0; k < 3; k++) begin
      source.push_map(MAP_SPARSE);
      source.push_mixed(0, 64, PLACE_UNIFORM, 2);
      source.push_mixed(1, 64, PLACE_UNIFORM, 2);
      source.push_end(0);
      source.push_end(1);
      source.close_event(0, 1);
    end

    source.push_map(MAP_SPARSE);
    source.push_mixed(0, 50, PLACE_ETA_HIGH, 4);
    source.push_candidates(0, 8, PLACE_FAR);
    source.push_mixed(1, 50, PLACE_ETA_LOW, 4);
    source.push_candidates(1, 8, PLACE_FAR);
    source.push_end(0);
    source.push_end(1);
    source.close_event(1, 0);

    for (int k = 0; k < 2; k++) begin
      source.push_map(MAP_DENSE);
      source.push_mixed(0, 64, PLACE_UNIFORM, 2);
      source.push_mixed(1, 64, PLACE_UNIFORM, 2);
      source.push_end(0);
      source.push_end(1);
      source.close_event(0, 1);
    end

    load_events = source.generated_events;
    wait_phase(PHASE_LOAD, load_events, 8000);
    wait_results(load_events - 1);

    // the tail runs with some back-pressure, outside the figures
    set_sinks(92);
    for (int k = 0; k < 2; k++) begin
      source.push_map(MAP_SPARSE);
      source.push_mixed(0, 64, PLACE_UNIFORM, 2);
      source.push_mixed(1, 64, PLACE_UNIFORM, 2);
      source.push_end(0);
      source.push_end(1);
      source.close_event(0, 0);
    end
    drain();

    // FIGURES
    latency_worst = 0;
    foreach (records[k]) begin
      if (source.event_clean.exists(records[k].event_index) && records[k].latency > latency_worst) begin
        latency_worst = records[k].latency;
      end
    end
    event_worst = 0;
    for (int e = 0; e < source.generated_events; e++) begin
      if (!first_beat.exists(e) || !last_result.exists(e)) begin
        fail($sformatf("event %0d has no first beat or last result", e));
        continue;
      end
      if (pending_results[e] != 0) begin
        fail($sformatf("event %0d still has %0d results", e, pending_results[e]));
      end
      $display("event %0d: %0d cycles from beat 0 to the last result%s%s", e, last_result[e] - first_beat[e],
               source.event_clean.exists(e) ? ", no contention" : "", source.event_uniform.exists(e) ? ", uniform" : "");
      if (source.event_uniform.exists(e) && last_result[e] - first_beat[e] > event_worst) begin
        event_worst = last_result[e] - first_beat[e];
      end
    end
    clean_cycles = last_result[figure_clean_event] - first_beat[figure_clean_event];
    $display("FIGURE latency_cycles %0d", latency_worst);
    $display("FIGURE event_cycles %0d", event_worst);
    $display("FIGURE clean_event_cycles %0d", clean_cycles);
    if (latency_worst > LATENCY_BOUND || latency_worst < LATENCY_PLANNED) begin
      fail($sformatf("latency %0d outside %0d to %0d", latency_worst, LATENCY_PLANNED, LATENCY_BOUND));
    end
    if (event_worst > EVENT_BOUND || event_worst == 0) begin
      fail($sformatf("event time %0d above the slot of %0d", event_worst, EVENT_BOUND));
    end
    check_consecutive(0, figure_clean_event, "clean event");
    check_consecutive(1, figure_clean_event, "clean event");
  endtask

  // BACK-PRESSURE
  task automatic run_backpressure();
    int stall_event;
    int window_start;
    int window_end;
    int edges [$];

    watchdog_edges = 14000;
    set_sinks(100);
    start_run();

    // one lane alone, one result a cycle
    for (int lane = 0; lane < 2; lane++) begin
      source.push_map(MAP_SPARSE);
      source.push_candidates(lane, 64, PLACE_UNIFORM);
      source.push_end(0);
      source.push_end(1);
      source.close_event(1, 0);
    end

    // the patterns 1,0 and 1,1,0, then random ready with gaps in every source
    for (int k = 0; k < 6; k++) begin
      source.push_map(MAP_SPARSE);
      source.push_mixed(0, 48, PLACE_UNIFORM, 1);
      source.push_packet(0, source.kind_word(KIND_RESERVED));
      source.push_mixed(1, 48, PLACE_UNIFORM, 1);
      source.push_end(0);
      source.push_end(1);
      source.close_event(0, 0);
    end
    wait_phase(PHASE_LOAD, 2);
    wait_results(1);
    ready_pattern[0] = 8'b01;
    ready_pattern_length[0] = 2;
    ready_pattern[1] = 8'b011;
    ready_pattern_length[1] = 3;
    wait_phase(PHASE_LOAD, 4);
    ready_pattern[0] = 8'b011;
    ready_pattern_length[0] = 3;
    ready_pattern[1] = 8'b01;
    ready_pattern_length[1] = 2;
    wait_phase(PHASE_LOAD, 6);
    ready_pattern_length = '{0, 0};
    ready_percent = '{50, 20};
    lane_gap_percent = '{20, 0};
    tower_gap_percent = 30;
    wait_phase(PHASE_LOAD, 8, 6000);
    lane_gap_percent = '{0, 0};
    tower_gap_percent = 0;
    set_sinks(100);
    while (outstanding() != 0) begin
      @(negedge clk_core);
    end

    // res0 held low while both lanes use one tile, lane 1 must go on issuing
    stall_event = source.generated_events;
    source.push_map(MAP_SPARSE);
    for (int k = 0; k < 60; k++) begin
      source.push_candidate(0, source.random_pt(), source.urand(TILE_ETA + WINDOW, 2 * TILE_ETA - WINDOW - 1),
                     source.urand(TILE_PHI + WINDOW, 2 * TILE_PHI - WINDOW - 1));
    end
    for (int k = 0; k < 120; k++) begin
      source.push_candidate(1, source.random_pt(), source.urand(TILE_ETA + WINDOW, 2 * TILE_ETA - WINDOW - 1),
                     source.urand(TILE_PHI + WINDOW, 2 * TILE_PHI - WINDOW - 1));
    end
    source.push_end(0);
    source.push_end(1);
    source.close_event(0, 0);
    wait_phase(PHASE_QUERY, stall_event);
    ready_force[0] = 0;
    window_start = edge_count + 2;
    cycles(200);
    ready_force[0] = -1;
    window_end = edge_count + 2;
    void'(take_edges(1, stall_event, edges));
    if (edges.size() != 120) begin
      fail($sformatf("lane 1 gave %0d of its 120 results while res0_ready was low", edges.size()));
    end
    else begin
      $display("lane 1 gave its 120 results by edge %0d of the %0d-edge stall of res0",
               edges[119] - window_start, window_end - window_start);
    end
    void'(take_edges(0, stall_event, edges));
    if (edges.size() != 0) begin
      fail("lane 0 result taken with res0_ready low");
    end
    drain();

    void'(take_edges(0, stall_event, edges));
    if (edges.size() != 60) begin
      fail($sformatf("lane 0 gave %0d of 60 results", edges.size()));
    end
    else if (edges[0] != window_end) begin
      fail($sformatf("lane 0 first result taken %0d edges after res0_ready rose", edges[0] - window_end));
    end
    check_consecutive(0, stall_event, "lane 0 after its stall");
    check_consecutive(0, 0, "lane 0 alone");
    check_consecutive(1, 1, "lane 1 alone");
  endtask

  // EVENTS
  task automatic run_events();
    watchdog_edges = 10000;
    set_sinks(100);
    start_run();
    for (int e = 0; e < 10; e++) begin
      source.push_map(e % 2 == 0 ? MAP_SPARSE : MAP_DENSE);
    end

    // lane 0 leads, the next event opens on it with a configuration packet
    source.push_config(0, 2, 5, 0);
    source.push_candidates(0, 20, PLACE_UNIFORM);
    source.push_end(0);
    source.push_candidates(1, 30, PLACE_UNIFORM);
    source.push_end(1, 0);
    source.close_event(0, 0);

    source.push_config(0, 3, 90, 1);
    source.push_config(0, 1, 12, 1);
    source.push_candidates(0, 10, PLACE_UNIFORM);
    source.push_end(0);
    for (int k = 0; k < 30; k++) begin
      int eta;
      int phi;
      source.place(PLACE_UNIFORM, eta, phi);
      source.push_candidate(1, source.random_pt(), eta, phi, (k % 5 == 0) ? 3 : 0);
    end
    source.push_end(1);
    source.close_event(0, 0);

    // lane 0 empty, the end of event itself waits after the end before it
    source.push_end(0);
    source.push_config(1, 0, 0, 2);
    source.push_candidates(1, 25, PLACE_UNIFORM);
    source.push_end(1);
    source.close_event(0, 0);

    // lane 0 lags, lane 1 opens the next event with a candidate
    source.push_packet(0, source.kind_word(KIND_RESERVED));
    source.push_candidates(0, 40, PLACE_UNIFORM);
    source.push_end(0);
    source.push_candidates(1, 5, PLACE_UNIFORM);
    source.push_end(1);
    source.close_event(0, 0);

    source.push_candidates(0, 30, PLACE_UNIFORM);
    source.push_end(0);
    source.push_config(1, 2, 3, 4);
    source.push_candidates(1, 30, PLACE_UNIFORM);
    source.push_end(1);
    source.close_event(0, 0);

    // both lanes empty
    source.push_end(0);
    source.push_end(1);
    source.close_event(0, 0);

    // lane 1 empty after the end before it, lane 0 opens with a reserved packet
    source.push_packet(0, source.kind_word(KIND_RESERVED));
    source.push_candidates(0, 12, PLACE_UNIFORM);
    source.push_end(0);
    source.push_end(1);
    source.close_event(0, 0);

    source.push_candidates(0, 20, PLACE_UNIFORM);
    source.push_end(0);
    source.push_config(1, 1, 15, 7);
    source.push_candidates(1, 20, PLACE_UNIFORM);
    source.push_end(1);
    source.close_event(0, 0);

    // lanes with gaps, towers with gaps
    lane_gap_percent = '{10, 40};
    wait_phase(PHASE_LOAD, 6);
    lane_gap_percent = '{40, 10};
    tower_gap_percent = 20;
    source.push_candidates(0, 30, PLACE_UNIFORM);
    source.push_end(0);
    source.push_candidates(1, 30, PLACE_UNIFORM);
    source.push_end(1);
    source.close_event(0, 0);
    source.push_candidates(0, 10, PLACE_UNIFORM);
    source.push_end(0);
    source.push_candidates(1, 40, PLACE_UNIFORM);
    source.push_end(1);
    source.close_event(0, 0);

    // the last candidates read the towers that the first beats of the next map overwrite
    wait_phase(PHASE_LOAD, 9, 6000);
    lane_gap_percent = '{0, 0};
    tower_gap_percent = 0;
    for (int e = 0; e < 4; e++) begin
      source.push_map(MAP_DENSE);
      for (int lane = 0; lane < 2; lane++) begin
        source.push_candidates(lane, (lane == 1 && e % 2 == 1) ? 1 : 8, PLACE_UNIFORM);
        for (int k = 0; k < 3; k++) begin
          source.push_candidate(lane, source.random_pt(), source.urand(0, TILE_ETA - 1), source.urand(0, 2));
        end
        source.push_end(lane);
      end
      source.close_event(0, 0);
    end
    drain();
    for (int e = 0; e < source.generated_events; e++) begin
      if (!query_start.exists(e) || !first_beat.exists(e)) begin
        fail($sformatf("event %0d never reached QUERY", e));
      end
      else if (query_start[e] - first_beat[e] < EVENT_BEATS - 1) begin
        fail($sformatf("event %0d took its 96 beats in %0d edges", e, query_start[e] - first_beat[e] + 1));
      end
    end
  endtask

  // CONFIGURATION
  // Each event is queued once its LOAD starts, so both lanes wait closed and open together.
  task automatic run_config();
    int event_index;
    int same_cycle;
    watchdog_edges = 15000;
    set_sinks(100);
    start_run();
    for (int e = 0; e < 16; e++) begin
      source.push_map(e == 5 || e >= 14 ? MAP_DENSE : (e == 6 ? MAP_SMALL : MAP_SPARSE));
    end

    // lane 0 alone writes, event 0 runs at the reset values
    event_index = 0;
    source.config_candidates(event_index);
    source.push_config(0, 0, 0, event_index);
    source.push_config(0, 1, 15, event_index);
    source.push_config(0, 2, 7, event_index);
    source.push_config(0, 3, 200, event_index);
    source.config_ends();

    // both lanes write every register in the same cycles, lane 1 stands
    event_index = 1;
    wait_phase(PHASE_LOAD, event_index);
    for (int a = 0; a < 4; a++) begin
      source.push_config(0, a, a == 1 ? 7 : 2 + a, event_index);
      source.push_config(1, a, a == 1 ? 11 : 40 + a, event_index);
    end
    source.push_config(0, 0, 3, event_index);
    source.push_config(1, 3, 90, event_index);
    source.config_candidates(event_index);
    source.config_ends();

    // lane 1 writes first and lane 0 later and more often, lane 1 stands
    event_index = 2;
    wait_phase(PHASE_LOAD, event_index);
    source.push_config(1, 3, 10, event_index);
    source.push_config(1, 2, 2, event_index);
    source.push_config(1, 1, 6, event_index);
    source.config_candidates(event_index);
    source.push_config(0, 3, 250, event_index);
    source.push_config(0, 2, 30, event_index);
    source.push_config(0, 1, 20, event_index);
    source.push_config(0, 1, 14, event_index);
    source.push_config(0, 0, 2, event_index);
    source.config_ends();

    // inner above outer, values above 15 clamped
    event_index = 3;
    wait_phase(PHASE_LOAD, event_index);
    source.config_candidates(event_index);
    source.push_config(1, 0, 255, event_index);
    source.push_config(1, 1, 9, event_index);
    source.push_config(0, 0, 1, event_index);
    source.config_ends();

    event_index = 4;
    wait_phase(PHASE_LOAD, event_index);
    source.config_candidates(event_index);
    source.push_config(0, 0, 0, event_index);
    source.push_config(0, 1, 65535, event_index);
    source.push_config(1, 1, 16, event_index);
    source.push_config(1, 2, 0, event_index);
    source.push_config(1, 3, 255, event_index);
    source.config_ends();

    // radii 0 and 15 on a dense map
    event_index = 5;
    wait_phase(PHASE_LOAD, event_index);
    source.config_candidates(event_index);
    source.push_config(0, 0, 9, event_index);
    source.push_config(1, 1, 4, event_index);
    source.config_ends();

    event_index = 6;
    wait_phase(PHASE_LOAD, event_index);
    source.config_candidates(event_index);
    source.push_config(0, 0, 1, event_index);
    source.push_config(0, 1, 9, event_index);
    source.push_config(0, 2, 3, event_index);
    source.config_ends();

    // rho and alpha change at the tail, with the last candidates still in the gather stages
    event_index = 7;
    wait_phase(PHASE_LOAD, event_index);
    source.config_candidates(event_index);
    source.push_config(0, 2, 250, event_index);
    source.push_config(1, 3, 1, event_index);
    source.config_ends();

    // addresses 4 to 15 ignored, single squared radii
    event_index = 8;
    wait_phase(PHASE_LOAD, event_index);
    source.config_candidates(event_index);
    for (int a = 4; a < 16; a++) begin
      source.push_config(a % 2, a, $urandom, event_index);
    end
    source.push_config(1, 0, 13, event_index);
    source.push_config(1, 1, 13, event_index);
    source.push_config(0, 2, 1, event_index);
    source.push_config(0, 3, 128, event_index);
    source.config_ends();

    event_index = 9;
    wait_phase(PHASE_LOAD, event_index);
    source.config_candidates(event_index);
    source.push_config(0, 0, 15, event_index);
    source.push_config(1, 1, 15, event_index);
    source.push_config(1, 2, 0, event_index);
    source.config_ends();

    event_index = 10;
    wait_phase(PHASE_LOAD, event_index);
    source.config_candidates(event_index);
    source.push_config(0, 0, 2, event_index);
    source.push_config(0, 1, 10, event_index);
    source.push_config(1, 2, 1, event_index);
    source.push_config(1, 3, 64, event_index);
    source.config_ends();

    // lane 0 writes at the tail while lane 1 is still busy, in the cycle before its end of event
    event_index = 11;
    wait_phase(PHASE_LOAD, event_index);
    source.config_candidates(event_index);
    source.push_candidates(1, 20, PLACE_UNIFORM);
    source.push_config(1, 2, 9, event_index);
    source.push_config(0, 2, 77, event_index);
    source.push_config(0, 3, 3, event_index);
    source.config_ends();

    event_index = 12;
    wait_phase(PHASE_LOAD, event_index);
    source.config_candidates(event_index);
    source.config_ends();

    // inner 6 and then 7, outer 9: the towers one and two rows or columns away (squared distance 5)
    // leave the ring while those at 8 and 9 stay, on dense maps, with candidates at the middle of
    // every tile, so that each tile's whole ring lies inside it
    event_index = 13;
    wait_phase(PHASE_LOAD, event_index);
    source.config_candidates(event_index);
    source.push_config(0, 0, 6, event_index);
    source.push_config(0, 1, 9, event_index);
    source.config_ends();

    for (event_index = 14; event_index < 16; event_index++) begin
      wait_phase(PHASE_LOAD, event_index);
      for (int t = 0; t < MAP_ETA / TILE_ETA * TILE_COLS; t++) begin
        source.push_candidate(t % 2, source.random_pt(), (t / TILE_COLS) * TILE_ETA + 3 + t % 2,
                              (t % TILE_COLS) * TILE_PHI + 4 + t % 2);
      end
      if (event_index == 14) begin
        source.push_config(1, 0, 7, event_index);
      end
      source.config_ends();
    end
    drain();

    same_cycle = 0;
    for (int a = 0; a < 4; a++) begin
      if (config_edge[0].exists(4 + a) && config_edge[1].exists(4 + a) && config_edge[0][4 + a] == config_edge[1][4 + a]) begin
        same_cycle++;
      end
    end
    $display("event 1: %0d of 4 registers written by both lanes in one cycle", same_cycle);
    if (same_cycle == 0) begin
      fail("no register was written by both lanes in one cycle");
    end
  endtask

  // GEOMETRY
  task automatic run_geometry();
    int event_index;
    watchdog_edges = 10000;
    set_sinks(100);
    start_run();

    event_index = 0;
    source.push_map(MAP_SPARSE);
    source.geometry_spots();
    source.push_config(0, 0, 0, event_index);
    source.push_config(1, 1, 15, event_index);
    source.push_end(0);
    source.push_end(1);
    source.close_event(0, 0);

    // outer 15 and inner 0
    event_index = 1;
    source.push_map(MAP_DENSE);
    source.geometry_spots();
    source.push_end(0);
    source.push_end(1);
    source.close_event(0, 0);

    // full energies at pt 0 saturate the sum
    event_index = 2;
    source.push_map(MAP_FULL);
    for (int k = 0; k < 6; k++) begin
      source.push_candidate(k % 2, 0, source.urand(WINDOW, MAP_ETA - WINDOW - 1), source.urand(WINDOW, MAP_PHI - WINDOW - 1));
      source.push_candidate(k % 2, 16383, source.urand(WINDOW, MAP_ETA - WINDOW - 1), source.urand(WINDOW, MAP_PHI - WINDOW - 1));
    end
    source.geometry_spots();
    source.push_config(0, 2, 255, event_index);
    source.push_end(0);
    source.push_end(1);
    source.close_event(0, 0);

    // rho above the energies clamps at zero
    event_index = 3;
    source.push_map(MAP_SMALL);
    source.geometry_spots();
    source.push_packet(0, source.kind_word(KIND_RESERVED));
    source.push_config(1, 0, 1, event_index);
    source.push_config(1, 1, 9, event_index);
    source.push_config(1, 2, 0, event_index);
    source.push_end(0);
    source.push_end(1);
    source.close_event(0, 0);

    event_index = 4;
    source.push_map(MAP_ZERO);
    source.geometry_spots();
    source.push_end(0);
    source.push_end(1);
    source.close_event(0, 0);

    event_index = 5;
    source.push_map(MAP_SPARSE);
    for (int k = 0; k < 20; k++) begin
      int eta;
      int phi;
      source.place(PLACE_UNIFORM, eta, phi);
      source.push_boundary_pair(k % 2, event_index, eta, phi);
    end
    source.geometry_spots();
    source.push_end(0);
    source.push_end(1);
    source.close_event(0, 0);
    drain();
  endtask

  // RESET
  task automatic expect_discards(int beats, int packets0, int results0, string what);
    if (discarded_beats != beats || discarded_packets[0] != packets0 || (results0 >= 0 && discarded_results[0] != results0)) begin
      fail($sformatf("%s: first reset edge took beat %0d, cand0 %0d, res0 %0d; the scenario wanted %0d, %0d, %0d",
                     what, discarded_beats, discarded_packets[0], discarded_results[0], beats, packets0, results0));
    end
  endtask

  task automatic run_reset();
    int offset;
    int marker;
    int source_base;
    int waited;
    int written [2][2][4] = '{'{'{0, 15, 20, 90}, '{2, 13, 21, 91}}, '{'{1, 5, 30, 150}, '{3, 8, 31, 151}}};
    int lane0_alone [4] = '{0, 5, 40, 60};
    watchdog_edges = 18000;
    verbose_resets = 1'b1;
    set_sinks(100);
    start_run();

    // RESET SETTING, NO CONFIGURATION PACKETS
    // The second event shows the pending set's reset values, copied at the end of the first.
    source.reset_setting_event();
    source.reset_setting_event();
    drain();

    // RANDOM START STATES, MINIMUM AND LONGER RESETS
    for (int trial = 0; trial < 6; trial++) begin
      tower_fill_until = 1 << 30;
      for (int lane = 0; lane < 2; lane++) begin
        ready_percent[lane] = source.urand(50, 100);
        lane_gap_percent[lane] = source.urand(0, 30);
      end
      tower_gap_percent = source.urand(0, 30);
      source.random_traffic(3);
      cycles(source.urand(20, 400));
      apply_reset(trial % 2 == 0 ? RESET_MINIMUM : RESET_MINIMUM + source.urand(1, 12), trial % 3 == 0);
      lane_gap_percent = '{0, 0};
      tower_gap_percent = 0;
      set_sinks(100);
      drain();
    end

    // reset alone, with nothing offered
    tower_fill_until = 0;
    apply_reset(RESET_MINIMUM, 1'b1);
    cycles(10);
    apply_reset(RESET_MINIMUM, 1'b0);
    cycles(12);
    if (discarded_beats + discarded_packets[0] + discarded_packets[1] != 0 || tower_open_delay > TOWER_OPEN_LIMIT) begin
      fail("idle reset took a transfer or opened late");
    end

    // STEP ACROSS A CANDIDATE TRANSFER AND ITS PIPELINE
    for (offset = -1; offset <= LATENCY_PLANNED + 2; offset++) begin
      apply_reset(RESET_MINIMUM, 1'b1);
      tower_fill_until = EVENT_BEATS;
      wait_phase(PHASE_QUERY, 0);
      while (cand_ready[0] !== 1'b1) begin
        @(negedge clk_core);
      end
      tower_fill_until = 2 * EVENT_BEATS;
      source.push_candidate(0, source.random_pt(), source.urand(0, MAP_ETA - 1), source.urand(0, MAP_PHI - 1));
      if (offset + 1 > 0) begin
        cycles(offset + 1);
      end
      reset_now(offset == 3 ? RESET_MINIMUM + 5 : RESET_MINIMUM, 1'b0);
      expect_discards(0, 0, offset == LATENCY_PLANNED ? 1 : 0, $sformatf("candidate reset at offset %0d", offset));
      source.push_candidates(0, 2, PLACE_UNIFORM);
      source.push_candidates(1, 2, PLACE_UNIFORM);
      drain();
    end

    // STEP ACROSS A BEAT TRANSFER, VALID HELD THROUGH RESET
    for (offset = 0; offset < 4; offset++) begin
      apply_reset(RESET_MINIMUM, 1'b1);
      tower_every = 2;
      tower_fill_until = 1 << 30;
      while (!(phase == PHASE_LOAD && beats_taken == 40 + offset)) begin
        @(negedge clk_core);
      end
      reset_now(RESET_MINIMUM + offset, 1'b0);
      expect_discards(0, 0, -1, $sformatf("beat reset at step %0d", offset));
      tower_every = 1;
      source.random_traffic(1);
      drain();
      tower_fill_until = 0;
    end

    // STEP ACROSS THE END OF LOAD AND THE START OF QUERY
    for (offset = 0; offset < 4; offset++) begin
      apply_reset(RESET_MINIMUM, 1'b1);
      tower_fill_until = 1 << 30;
      source.random_traffic(1);
      while (!(phase == PHASE_LOAD && beats_taken == EVENT_BEATS - 2)) begin
        @(negedge clk_core);
      end
      cycles(offset);
      reset_now(RESET_MINIMUM, 1'b0);
      expect_discards(0, 0, -1, $sformatf("reset at step %0d around beat 95", offset));
      drain();
      tower_fill_until = 0;
    end

    // ACCESS IN THE FIRST CYCLE AFTER RESET, VALID HIGH ALL THROUGH
    apply_reset(RESET_MINIMUM, 1'b1);
    @(negedge clk_core);
    source.push_map(MAP_DENSE);
    source.push_candidates(0, 10, PLACE_UNIFORM);
    source.push_candidates(1, 10, PLACE_UNIFORM);
    source.push_end(0);
    source.push_end(1);
    reset_now(RESET_MINIMUM, 1'b0);
    marker = edge_count + 1;
    while (beats_taken == 0) begin
      @(negedge clk_core);
    end
    if (discarded_beats != 0 || first_beat[0] != marker + tower_open_delay) begin
      fail($sformatf("beat held through reset taken at edge %0d, tower_ready seen at %0d", first_beat[0], marker + tower_open_delay));
    end
    $display("tower_ready rose %0d edges after reset was released", tower_open_delay);
    drain();

    // ENGINE ALONE, IN QUERY, THEN IN LOAD
    apply_reset(RESET_MINIMUM, 1'b1);
    source_base = source_beats;
    for (int e = 0; e < 7; e++) begin
      source.push_map(MAP_DENSE);
      source.push_mixed(0, 30, PLACE_UNIFORM, 1);
      source.push_end(0);
      source.push_mixed(1, 30, PLACE_UNIFORM, 1);
      source.push_end(1);
    end
    wait_phase(PHASE_QUERY, 1);
    cycles(12);
    reset_now(RESET_MINIMUM, 1'b0);
    cycles(20);
    if (source_beat_at_map < 0 || (source_beat_at_map - source_base) % EVENT_BEATS != 0) begin
      fail($sformatf("engine reset in QUERY: its map 0 starts at beat %0d of a source map, 0 expected",
                     (source_beat_at_map - source_base) % EVENT_BEATS));
    end
    else begin
      $display("engine reset in QUERY: the rest of source event 1 meets source map %0d",
               (source_beat_at_map - source_base) / EVENT_BEATS);
    end
    wait_phase(PHASE_LOAD, 1, 3000);
    while (beats_taken != EVENT_BEATS + 40) begin
      @(negedge clk_core);
    end
    reset_now(RESET_MINIMUM, 1'b0);
    cycles(20);
    if (source_beat_at_map < 0 || (source_beat_at_map - source_base) % EVENT_BEATS != 40) begin
      fail($sformatf("engine reset in LOAD after 40 beats: its map 0 starts at beat %0d of a source map, 40 expected",
                     (source_beat_at_map - source_base) % EVENT_BEATS));
    end
    else begin
      $display("engine reset in LOAD: each map now joins the last %0d beats of one source map and the first 40 of the next",
               EVENT_BEATS - 40);
    end
    tower_fill_until = 1 << 30;
    drain();

    // RESET IN MID-TRAFFIC RESTORES THE RESET SETTING
    // Event 1 runs on the values written in event 0 while both lanes write others into the pending
    // set, and the reset comes in its QUERY with candidates in flight. An outer radius of 11 or 12
    // selects the same towers as 10, so the pending value is 8. After the reset, two events send no
    // configuration, or lane 0 alone writes in the first, which lane 1's writes before the reset
    // must not block.
    for (int variant = 0; variant < 2; variant++) begin
      apply_reset(RESET_MINIMUM, 1'b1);
      tower_fill_until = 0;
      for (int e = 0; e < 2; e++) begin
        source.push_map(MAP_SPARSE);
        for (int lane = 0; lane < 2; lane++) begin
          for (int a = 0; a < 4; a++) begin
            source.push_packet(lane, source.config_word(a, written[e][lane][a]));
          end
          source.push_candidates(lane, e == 0 ? 10 : 40, PLACE_UNIFORM);
          source.push_end(lane);
        end
      end
      wait_phase(PHASE_QUERY, 1);
      waited = 0;
      while (!(config_write[0].exists(7) && config_write[1].exists(7)) && waited < 100) begin
        @(negedge clk_core);
        waited++;
      end
      cycles(8);
      if (waited >= 100 || outstanding() == 0) begin
        fail("mid-traffic reset: the pending writes of event 1 or its candidates in flight are missing");
      end
      reset_now(RESET_MINIMUM, 1'b1);
      if (variant == 0) begin
        source.reset_setting_event();
        source.reset_setting_event();
      end
      else begin
        for (int a = 0; a < 4; a++) begin
          source.push_packet(0, source.config_word(a, lane0_alone[a]));
        end
        source.reset_setting_event();
        source.setting_event(lane0_alone);
      end
      drain();
    end
  endtask

  // RESET AT OPEN INPUT PORTS
  task automatic expect_no_edge_transfer(string what);
    string ports;
    ports = "";
    if (discarded_beats != 0) begin
      ports = {ports, " tower"};
    end
    for (int lane = 0; lane < 2; lane++) begin
      if (discarded_packets[lane] != 0) begin
        ports = {ports, $sformatf(" cand%0d", lane)};
      end
    end
    $display("%s: handshakes at the first reset edge: tower %0d, cand0 %0d, cand1 %0d",
             what, discarded_beats, discarded_packets[0], discarded_packets[1]);
    if (ports != "") begin
      fail($sformatf("%s: transfer at the first edge that samples rst_n low on%s, none expected", what, ports));
    end
  endtask

  // The engine alone is reset in a cycle in which tower_valid and tower_ready are both high.
  task automatic tower_reset_edge(int beats);
    int offered;
    logic [BEAT_BITS-1:0] offered_beat;
    int waited;
    string what;
    what = $sformatf("engine reset in LOAD after %0d beats", beats);
    apply_reset(RESET_MINIMUM, 1'b1);
    tower_fill_until = 1 << 30;
    waited = 0;
    while (!(phase != PHASE_QUERY && beats_taken == beats && tower_valid && tower_ready)) begin
      @(negedge clk_core);
      waited++;
      if (waited > 400) begin
        fail($sformatf("%s: tower_valid and tower_ready never high together", what));
        return;
      end
    end

    offered = source_beats;
    offered_beat = tower_data;
    reset_now(RESET_MINIMUM, 1'b0);
    expect_no_edge_transfer(what);

    // offered beat taken once
    waited = 0;
    while (beats_taken == 0 && waited < 40) begin
      @(negedge clk_core);
      waited++;
    end
    if (beats_taken == 0) begin
      fail($sformatf("%s: no beat taken after release", what));
    end
    else if (source_beat_at_map != offered || taken_beats[0] !== offered_beat) begin
      fail($sformatf("%s: the first beat taken after release is source beat %0d, the beat offered at the reset edge was %0d",
                     what, source_beat_at_map, offered));
    end
    tower_fill_until = 0;
  endtask

  // The engine alone is reset in QUERY while both lanes offer with ready high, one lane a candidate
  // and the other a configuration packet whose rho the next event's results show.
  task automatic lane_reset_edge(int config_lane, int rho);
    logic [PACKET_BITS-1:0] offered [2];
    bit taken [2];
    int waited;
    string what;
    what = $sformatf("engine reset in QUERY, configuration packet on cand%0d", config_lane);
    apply_reset(RESET_MINIMUM, 1'b1);
    tower_fill_until = EVENT_BEATS;
    wait_phase(PHASE_QUERY, 0);
    waited = 0;
    while (cand_ready !== 2'b11) begin
      @(negedge clk_core);
      waited++;
      if (waited > 20) begin
        fail($sformatf("%s: the lanes did not open", what));
        return;
      end
    end

    // offers in the cycle of the reset
    for (int lane = 0; lane < 2; lane++) begin
      if (lane == config_lane) begin
        source.push_packet(lane, source.config_word(2, rho));
      end
      else begin
        source.push_candidates(lane, 1, PLACE_UNIFORM);
      end
    end
    @(negedge clk_core);
    if (cand_valid !== 2'b11 || cand_ready !== 2'b11) begin
      fail($sformatf("%s: cand_valid %b cand_ready %b in the cycle of the reset, 11 and 11 wanted", what, cand_valid, cand_ready));
    end
    offered = cand_data;

    // rest of events 0 and 1 after release
    for (int e = 0; e < 2; e++) begin
      for (int lane = 0; lane < 2; lane++) begin
        source.push_candidates(lane, 6, PLACE_UNIFORM);
        source.push_end(lane);
      end
    end
    reset_now(RESET_MINIMUM, 1'b0);
    expect_no_edge_transfer(what);

    // offered packets taken first
    tower_fill_until = 2 * EVENT_BEATS;
    taken = '{1'b0, 1'b0};
    waited = 0;
    while (!(taken[0] && taken[1])) begin
      @(negedge clk_core);
      for (int lane = 0; lane < 2; lane++) begin
        if (!taken[lane] && cand_valid[lane] && cand_ready[lane]) begin
          taken[lane] = 1'b1;
          if (cand_data[lane] !== offered[lane]) begin
            fail($sformatf("%s: cand%0d took %012h first after release, the packet offered at the reset edge was %012h",
                           what, lane, cand_data[lane], offered[lane]));
          end
        end
      end
      waited++;
      if (waited > 400) begin
        fail($sformatf("%s: the packets held through reset were not taken", what));
        break;
      end
    end
    drain();
  endtask

  task automatic run_reset_edge();
    watchdog_edges = 6000;
    verbose_resets = 1'b1;
    set_sinks(100);
    start_run();
    tower_reset_edge(0);
    tower_reset_edge(40);
    lane_reset_edge(1, 40);
    lane_reset_edge(0, 90);
  endtask

  // CONTENTION
  int priority_lane;

  // Both lanes offer one candidate in the same cycle, and the tile masks decide the outcome.
  task automatic contention_pair(int eta0, int phi0, int eta1, int phi1);
    bit conflict;
    int want [2];
    int first;
    first = records.size();
    while (cand_ready !== 2'b11 || source.lane_queue[0].size() + source.lane_queue[1].size() != 0 || outstanding() != 0) begin
      @(negedge clk_core);
    end
    source.push_candidate(0, source.random_pt(), eta0, phi0);
    source.push_candidate(1, source.random_pt(), eta1, phi1);
    conflict = (source.tile_mask(eta0, phi0) & source.tile_mask(eta1, phi1)) != '0;
    want = '{LATENCY_PLANNED, LATENCY_PLANNED};
    if (conflict) begin
      want[1 - priority_lane] = LATENCY_PLANNED + 1;
      priority_lane = 1 - priority_lane;
    end
    while (records.size() < first + 2) begin
      @(negedge clk_core);
    end
    if (records[first].accept_edge != records[first + 1].accept_edge) begin
      fail("pair not accepted in one cycle");
    end
    for (int k = first; k < first + 2; k++) begin
      if (records[k].latency != want[records[k].lane]) begin
        fail($sformatf("pair (%0d,%0d) and (%0d,%0d), %s: lane %0d latency %0d, want %0d",
                       eta0, phi0, eta1, phi1, conflict ? "conflict" : "disjoint",
                       records[k].lane, records[k].latency, want[records[k].lane]));
      end
    end
  endtask

  // Two streams whose candidates all conflict must issue alternately, one a cycle.
  task automatic contention_stream(int count, int eta0, int phi0, int eta1, int phi1);
    int first;
    int start;
    first = records.size();
    while (cand_ready !== 2'b11 || source.lane_queue[0].size() + source.lane_queue[1].size() != 0 || outstanding() != 0) begin
      @(negedge clk_core);
    end
    for (int k = 0; k < count; k++) begin
      source.push_candidate(0, source.random_pt(), eta0, phi0);
      source.push_candidate(1, source.random_pt(), eta1, phi1);
    end
    while (records.size() < first + 2 * count) begin
      @(negedge clk_core);
    end
    start = records[first].accept_edge + LATENCY_PLANNED;
    for (int k = first; k < first + 2 * count; k++) begin
      int rank;
      int lane_rank;
      lane_rank = 0;
      for (int j = first; j < k; j++) begin
        if (records[j].lane == records[k].lane) begin
          lane_rank++;
        end
      end
      rank = 2 * lane_rank + ((records[k].lane == priority_lane) ? 0 : 1);
      if (records[k].take_edge != start + rank) begin
        fail($sformatf("stream at (%0d,%0d)/(%0d,%0d): lane %0d candidate %0d taken at edge %0d, alternation wants %0d",
                       eta0, phi0, eta1, phi1, records[k].lane, lane_rank, records[k].take_edge, start + rank));
        break;
      end
    end
    // an odd number of conflicts
    priority_lane = 1 - priority_lane;
  endtask

  task automatic run_contention();
    watchdog_edges = 16000;
    set_sinks(100);
    start_run();
    priority_lane = 0;
    tower_fill_until = 1 << 30;

    // one long event of pairs
    wait_phase(PHASE_QUERY, 0);
    for (int e = 0; e < TILE_ROWS; e++) begin
      for (int p = 0; p < TILE_COLS; p++) begin
        int eta;
        int phi;
        eta = e * TILE_ETA + TILE_ETA / 2;
        phi = p * TILE_PHI + TILE_PHI / 2;
        contention_pair(eta, phi, eta, phi);
        contention_pair(eta, p * TILE_PHI + 1, eta, p * TILE_PHI + TILE_PHI - 2);
        if (p + 1 < TILE_COLS) begin
          contention_pair(eta, phi, eta, phi + TILE_PHI);
          contention_pair(eta, phi + WINDOW, eta, phi + TILE_PHI - WINDOW);
          contention_pair(eta, phi + WINDOW + 1, eta, phi + TILE_PHI - WINDOW);
        end
        if (e + 1 < TILE_ROWS) begin
          contention_pair(eta, phi, eta + TILE_ETA, phi);
          contention_pair(eta + WINDOW + 1, phi, eta + TILE_ETA - WINDOW, phi);
        end
        if (e + 1 < TILE_ROWS && p + 1 < TILE_COLS) begin
          contention_pair((e + 1) * TILE_ETA - 2, (p + 1) * TILE_PHI - 2, (e + 1) * TILE_ETA + 4, (p + 1) * TILE_PHI + 4);
        end
      end
    end
    contention_pair(MAP_ETA + 2, 4, MAP_ETA - 3, 4);
    contention_pair(MAP_ETA + WINDOW + 1, 4, MAP_ETA - 1, 4);
    contention_pair(4, MAP_PHI + WINDOW + 1, 4, MAP_PHI + WINDOW + 1);
    contention_pair(4, MAP_PHI + 1, 4, MAP_PHI - 4);
    contention_stream(12, 4, 4, 5, 5);
    contention_pair(12, 12, 12, 12);
    contention_stream(9, 2, 7, 2, 11);
    contention_pair(20, 20, 21, 21);
    source.push_end(0);
    source.push_end(1);

    // priority is kept across events
    wait_phase(PHASE_QUERY, 1);
    contention_pair(4, 4, 4, 4);
    contention_pair(4, 4, 4, 4);
    contention_stream(10, 12, 20, 13, 21);
    source.push_end(0);
    source.push_end(1);

    // mixed traffic in a small region
    wait_phase(PHASE_QUERY, 2);
    lane_gap_percent = '{20, 20};
    for (int k = 0; k < 80; k++) begin
      source.push_candidate(0, source.random_pt(), source.urand(6, 17), source.urand(6, 25));
      source.push_candidate(1, source.random_pt(), source.urand(6, 17), source.urand(6, 25));
    end
    source.push_end(0);
    source.push_end(1);
    drain();
  endtask

  // MODEL VECTORS
  logic [31:0] case_meta [0:5];
  logic [BEAT_BITS-1:0] case_towers [0:CASE_BEATS-1];
  logic [PACKET_BITS-1:0] case_lane0 [0:CASE_PACKETS-1];
  logic [PACKET_BITS-1:0] case_lane1 [0:CASE_PACKETS-1];
  logic [RESULT_BITS-1:0] case_res0 [0:CASE_PACKETS-1];
  logic [RESULT_BITS-1:0] case_res1 [0:CASE_PACKETS-1];

  task automatic run_cases();
    string case_folder;
    int events;
    int count [5];
    int beats;
    watchdog_edges = 60000;
    set_sinks(100);
    for (int k = 0; k < 6; k++) begin
      case_meta[k] = '0;
    end
    // A copy of the bench reads the cases of its own copy (+cases=FOLDER).
    if (!$value$plusargs("cases=%s", case_folder)) begin
      case_folder = "tests/cases";
    end
    $readmemh({case_folder, "/model_meta.hex"}, case_meta);
    $readmemh({case_folder, "/model_towers.hex"}, case_towers);
    $readmemh({case_folder, "/model_lane0.hex"}, case_lane0);
    $readmemh({case_folder, "/model_lane1.hex"}, case_lane1);
    $readmemh({case_folder, "/model_res0.hex"}, case_res0);
    $readmemh({case_folder, "/model_res1.hex"}, case_res1);
    events = int'(case_meta[0]);
    for (int k = 0; k < 4; k++) begin
      count[k] = int'(case_meta[k + 1]);
    end
    beats = int'(case_meta[5]);
    $display("model vectors: %0d events, %0d and %0d packets, %0d and %0d results, %0d beats",
             events, count[0], count[1], count[2], count[3], beats);
    if (events == 0 || beats != events * EVENT_BEATS || beats > CASE_BEATS
        || count[0] > CASE_PACKETS || count[1] > CASE_PACKETS || count[2] > CASE_PACKETS || count[3] > CASE_PACKETS) begin
      fail("model vectors missing or out of range");
      return;
    end
    start_run();
    case_mode = 1'b1;
    for (int b = 0; b < beats; b++) begin
      source.tower_queue.push_back(case_towers[b]);
    end
    for (int k = 0; k < count[0]; k++) begin
      source.push_packet(0, case_lane0[k]);
    end
    for (int k = 0; k < count[1]; k++) begin
      source.push_packet(1, case_lane1[k]);
    end
    for (int k = 0; k < count[2]; k++) begin
      case_expected[0].push_back(case_res0[k]);
    end
    for (int k = 0; k < count[3]; k++) begin
      case_expected[1].push_back(case_res1[k]);
    end
    drain(40000);
    if (lane_event[0] != events || lane_event[1] != events) begin
      fail($sformatf("vectors hold %0d events, the lanes ended %0d and %0d", events, lane_event[0], lane_event[1]));
    end
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    case (test_name)
      "workload": run_workload();
      "backpressure": run_backpressure();
      "events": run_events();
      "config": run_config();
      "geometry": run_geometry();
      "reset": run_reset();
      "reset_edge": run_reset_edge();
      "contention": run_contention();
      "cases": run_cases();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
