// Testbench state

  cqe_model     model;
  logic [31:0]  wack_queue[$];

  // Run bookkeeping
  longint       cycle;
  longint       ring_cycle;
  int           errors;
  string        first_error;
  longint       first_error_cycle;
  string        test_name;
  bit           started;
  longint       last_progress_cycle;

  // Core reset sequencing
  int           core_reset_request;
  int           core_reset_left;
  bit           core_in_reset;
  bit           core_flushed;
  longint       core_fall_cycle;
  longint       core_rise_cycle;
  int           core_resets_done;

  // Ring reset sequencing
  int           ring_reset_request;
  int           ring_reset_left;
  bit           ring_in_reset;
  longint       ring_fall_cycle;
  longint       ring_rise_cycle;

  // Port behaviour
  int           desc_gap_pct;
  int           wack_gap_pct;
  int           cqe_ready_pct;
  int           cqe_low_pct;
  int           cqe_low_min;
  int           cqe_low_max;
  int           cqe_low_left;
  bit           cqe_ready_forced;
  bit           cqe_ready_value;

  // Acknowledgment scheduling
  int           ack_latency_min;
  int           ack_latency_max;
  int           ack_split_pct;
  int           ack_status_pct;
  int           calendar[1024][$];
  int           pending_writes[SLOTS];
  bit           pending_listed[SLOTS];
  int           ack_keys[$];

  // Generated messages
  bit           gen_on;
  int           gen_packets_min;
  int           gen_packets_max;
  int           gen_active_max;
  int           gen_order;
  int           gen_slot_mode;
  int           gen_stride;
  int           gen_pool_slots;
  int           gen_slice_mode;
  int           gen_conn_mode;
  int           gen_conn_pointer[4];
  int           gen_bank;
  int           gen_slice;
  int           gen_next_slice;
  int           gen_repeat_pct;
  longint       gen_budget;
  int           gen_active[$];
  int           gen_order_queue[SLOTS][$];
  bit           gen_busy[SLOTS];
  logic [9:0]   gen_conn[SLOTS];
  logic [15:0]  gen_msn[SLOTS];
  int           gen_slot_pointer[4];
  int           conn_pool[4][$];
  logic [15:0]  next_msn[CONNS];
  bit           conn_reserved[CONNS];
  int           bank_slots[4][$];
  longint       gen_freed[SLOTS];
  int           gen_recent_banks[$];

  // Measurements
  longint       desc_transfers;
  longint       wack_transfers;
  longint       cqe_transfers;
  longint       desc_cycle[SLOTS];
  longint       entry_first_valid;
  bit           entry_waiting;
  longint       entry_valid_cycle[SLOTS];
  longint       entry_cycle[SLOTS];

  // Random numbers
  longint unsigned rng_state;

  function automatic int unsigned rand32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[31:0];
  endfunction

  // Uniform in [low, high]
  function automatic int rand_range(int low, int high);
    if (high <= low) return low;
    return low + int'(rand32() % (high - low + 1));
  endfunction

  function automatic bit chance(int pct);
    return int'(rand32() % 100) < pct;
  endfunction

  // Record a check failure
  function automatic void fail(string text);
    errors++;
    if (errors == 1) begin
      first_error = text;
      first_error_cycle = cycle;
    end
    if (errors <= 20) $display("ERROR [%0d] %s", cycle, text);
  endfunction
