// Cluster model and port monitor

module cluster_model
  import brno_ist_ref::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  longint       edge_count,
  input  logic         chain_se,
  input  logic [255:0] chain_si,
  input  logic         capture_req,
  input  logic         quiesce_req,
  input  logic         core_release,
  input  logic         fault,
  output logic [255:0] chain_so,
  output logic         capture_ack,
  output logic         quiesce_ack
);

  // Pair chains, a ring indexed from base
  int chain_length = 1;
  int base = 0;
  logic [255:0] position [0:767];
  logic [255:0] captured [0:767];
  logic [255:0] image [0:767];
  logic [255:0] expected_restore [0:767];
  bit pending_shift = 0;
  logic [255:0] pending_in = '0;

  // Handshake partners
  typedef enum int {PARTNER_IDLE, PARTNER_PULSE, PARTNER_WAIT, PARTNER_HIGH, PARTNER_FALL, PARTNER_WITHHELD} partner_state_t;
  partner_state_t capture_state = PARTNER_IDLE;
  partner_state_t quiesce_state = PARTNER_IDLE;
  int capture_count = 0;
  int quiesce_count = 0;
  bit capture_withheld = 0;
  int capture_answers_left = -1;
  bit quiesce_withheld = 0;
  int capture_pulse_delay [2] = '{0, 3};
  int capture_ack_delay [2] = '{0, 3};
  int capture_fall_delay [2] = '{0, 3};
  int quiesce_ack_delay [2] = '{0, 3};
  int quiesce_fall_delay [2] = '{0, 3};
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  // Run expected by the bench, latched when quiesce_req rises
  int expected_length = 1;
  int expected_patterns = 0;
  logic [31:0] expected_seed = 32'h1;
  int expected_quiesce_timeout = 1024;
  int expected_capture_timeout = 1024;
  int slices_per_row = 3;
  bit fault_may_fall = 0;
  bit start_pending = 0;
  bit quiesce_ack_low_since_start = 0;
  bit monitoring = 0;

  // Monitor state
  int errors = 0;
  int run_count = 0;
  int runs_ended = 0;
  int runs_abandoned = 0;
  bit run_active = 0;
  int run_length = 0;
  int run_patterns = 0;
  int run_quiesce_timeout = 0;
  int run_capture_timeout = 0;
  longint request_edge = -1;
  longint quiesce_edge = -1;
  longint restore_start_edge = -1;
  longint restore_last_shift_edge = -1;
  longint burst_start_edge = -1;
  longint burst_end_edge = -1;
  longint end_edge = -1;
  longint capture_request_edge = -1;
  longint capture_fall_edge = -1;
  bit end_by_fault = 0;
  bit in_burst = 0;
  int burst_kind = PHASE_IDLE;
  int burst_count = 0;
  int shifts = 0;
  int restore_bursts = 0;
  int captures_requested = 0;
  int captures_answered = 0;
  int capture_timeouts = 0;
  bit capture_owed = 0;
  bit capture_open = 0;
  int restore_slice_errors = 0;
  int prpg_slice_errors = 0;
  logic [31:0] prpg_state = '0;
  logic [255:0] misr = '0;
  logic [31:0] save_crc = '1;
  logic [31:0] restore_crc = '1;
  longint save_cycles = -1;
  longint restore_cycles = -1;
  longint read_to_pin_cycles = -1;
  int port_phase = PHASE_IDLE;
  int phase_history [0:4095];
  int main_reset_ticks = 0;
  int release_ticks = 0;
  logic quiesce_ack_previous_edge = 0;
  bit quiesce_ack_high_since_start = 0;
  bit run_fresh = 0;
  longint capture_first_low_edge = -1;
  longint capture_answer_edge = -1;
  logic quiesce_ack_at_edge = 0;
  logic capture_ack_at_edge = 0;
  logic [255:0] previous_si = '0;
  logic previous_capture_req = 0;
  logic previous_quiesce_req = 0;
  logic previous_release = 0;
  logic previous_fault = 0;

  initial begin
    chain_so = '0;
    capture_ack = 0;
    quiesce_ack = 0;
    for (int k = 0; k < 768; k++) begin
      position[k] = '0;
      captured[k] = '0;
      image[k] = '0;
      expected_restore[k] = '0;
    end
    for (int e = 0; e < 4096; e++)
      phase_history[e] = PHASE_IDLE;
  end

  function automatic int random_between(input int low, input int high);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    if (high <= low)
      return low;
    return low + int'(random_state % 64'(high - low + 1));
  endfunction

  function automatic void report(input string message);
    errors++;
    if (errors <= 40)
      $display("ERROR: edge %0d: %s", edge_count, message);
  endfunction

  // Image access for the bench
  function automatic void load_image(input int length);
    chain_length = length;
    base = 0;
    for (int k = 0; k < length; k++)
      position[k] = image[length - 1 - k];
    for (int s = 0; s < length; s++)
      expected_restore[s] = image[s];
    pending_shift = 0;
  endfunction

  function automatic logic [255:0] position_value(input int k);
    return position[(base + k) % chain_length];
  endfunction

  function automatic int phase_at(input longint edge_number);
    return phase_history[int'(edge_number % 4096)];
  endfunction

  function automatic void shift_in(input logic [255:0] value);
    base = (base + chain_length - 1) % chain_length;
    position[base] = value;
  endfunction

  function automatic void capture_pulse();
    for (int k = 0; k < chain_length; k++)
      captured[k] = capture_slice(position_value(k), position_value((k + 1) % chain_length), k);
    for (int k = 0; k < chain_length; k++)
      position[(base + k) % chain_length] = captured[k];
  endfunction

  // Clock controller of the pair
  function automatic void step_capture_partner();
    case (capture_state)
      PARTNER_IDLE:
        if (capture_req) begin
          if (capture_withheld || capture_answers_left == 0) begin
            capture_state = PARTNER_WITHHELD;
          end else begin
            if (capture_answers_left > 0)
              capture_answers_left--;
            capture_count = random_between(capture_pulse_delay[0], capture_pulse_delay[1]);
            capture_state = PARTNER_PULSE;
          end
        end
      PARTNER_PULSE:
        if (!capture_req) begin
          capture_state = PARTNER_IDLE;
        end else if (capture_count == 0) begin
          capture_pulse();
          capture_count = random_between(capture_ack_delay[0], capture_ack_delay[1]);
          capture_state = PARTNER_WAIT;
        end else begin
          capture_count--;
        end
      PARTNER_WAIT:
        if (!capture_req) begin
          capture_state = PARTNER_IDLE;
        end else if (capture_count == 0) begin
          capture_ack = 1;
          capture_state = PARTNER_HIGH;
        end else begin
          capture_count--;
        end
      PARTNER_HIGH:
        if (!capture_req) begin
          capture_count = random_between(capture_fall_delay[0], capture_fall_delay[1]);
          capture_state = PARTNER_FALL;
        end
      PARTNER_FALL:
        if (capture_count == 0) begin
          capture_ack = 0;
          capture_state = PARTNER_IDLE;
        end else begin
          capture_count--;
        end
      default:
        if (!capture_req)
          capture_state = PARTNER_IDLE;
    endcase
  endfunction

  // Quiesce partner of the pair
  function automatic void step_quiesce_partner();
    case (quiesce_state)
      PARTNER_IDLE:
        if (quiesce_req) begin
          quiesce_count = random_between(quiesce_ack_delay[0], quiesce_ack_delay[1]);
          quiesce_state = quiesce_withheld ? PARTNER_WITHHELD : PARTNER_WAIT;
        end
      PARTNER_WAIT:
        if (!quiesce_req) begin
          quiesce_state = PARTNER_IDLE;
        end else if (quiesce_count == 0) begin
          quiesce_ack = 1;
          quiesce_state = PARTNER_HIGH;
        end else begin
          quiesce_count--;
        end
      PARTNER_HIGH:
        if (!quiesce_req) begin
          quiesce_count = random_between(quiesce_fall_delay[0], quiesce_fall_delay[1]);
          quiesce_state = PARTNER_FALL;
        end
      PARTNER_FALL:
        if (quiesce_count == 0) begin
          quiesce_ack = 0;
          quiesce_state = PARTNER_IDLE;
        end else begin
          quiesce_count--;
        end
      default:
        if (!quiesce_req)
          quiesce_state = PARTNER_IDLE;
    endcase
  endfunction

  // Start of a run at quiesce_req
  function automatic void open_run(input longint edge_number);
    run_fresh = start_pending && !quiesce_ack_high_since_start;
    start_pending = 0;
    run_count++;
    run_active = 1;
    run_length = expected_length;
    run_patterns = expected_patterns;
    run_quiesce_timeout = expected_quiesce_timeout;
    run_capture_timeout = expected_capture_timeout;
    request_edge = edge_number;
    quiesce_edge = -1;
    restore_start_edge = -1;
    restore_last_shift_edge = -1;
    burst_end_edge = -1;
    end_edge = -1;
    end_by_fault = 0;
    in_burst = 0;
    burst_count = 0;
    restore_bursts = 0;
    captures_requested = 0;
    captures_answered = 0;
    capture_timeouts = 0;
    capture_owed = 0;
    capture_open = 0;
    capture_first_low_edge = -1;
    capture_answer_edge = -1;
    capture_fall_edge = -1;
    restore_slice_errors = 0;
    prpg_slice_errors = 0;
    prpg_state = expected_seed;
    misr = '0;
    save_crc = '1;
    restore_crc = '1;
    save_cycles = -1;
    restore_cycles = -1;
    read_to_pin_cycles = -1;
    fault_may_fall = 0;
  endfunction

  // One shift of a burst, seen before its edge
  function automatic void take_shift(input longint shift_edge);
    int s;
    s = shifts;
    shifts++;
    if (shifts == run_length + 1)
      report($sformatf("burst %0d has more than L = %0d shifts", burst_count, run_length));
    if (s >= run_length)
      return;
    case (burst_kind)
      PHASE_SAVE, PHASE_SHIFT: begin
        if (chain_si !== phase_shift(prpg_state)) begin
          prpg_slice_errors++;
          if (prpg_slice_errors <= 3)
            report($sformatf("chain_si slice %0d of burst %0d is %h, expected PRPG slice %h", s, burst_count, chain_si, phase_shift(prpg_state)));
        end
        prpg_state = prpg_step(prpg_state);
        if (burst_kind == PHASE_SAVE) begin
          save_crc = crc_fold(save_crc, chain_so);
        end else begin
          misr = misr_fold(misr, chain_so);
        end
      end
      default: begin
        if (chain_si !== expected_restore[s]) begin
          restore_slice_errors++;
          if (restore_slice_errors <= 3)
            report($sformatf("restore slice %0d on chain_si is %h, expected %h", s, chain_si, expected_restore[s]));
        end
        restore_crc = crc_fold(restore_crc, chain_si);
        if (run_patterns > 0)
          misr = misr_fold(misr, chain_so);
        if (s == slices_per_row - 1)
          read_to_pin_cycles = shift_edge - 1 - (burst_start_edge - 3);
      end
    endcase
  endfunction

  function automatic void begin_burst(input longint edge_number);
    in_burst = 1;
    shifts = 0;
    burst_start_edge = edge_number;
    if (!run_active) begin
      report("chain_se rose with no run");
      burst_kind = PHASE_SHIFT;
      return;
    end
    if (quiesce_edge < 0)
      report("chain_se rose before quiesce_ack was sampled high");
    else if (burst_count == 0 && edge_number != quiesce_edge + 1)
      report($sformatf("chain_se rose for the save at edge %0d, Q + 1 is %0d", edge_number, quiesce_edge + 1));
    if (capture_open)
      report("chain_se rose during a capture handshake");
    if (restore_bursts > 0)
      report("chain_se rose after the restore");
    if (burst_count == 0)
      burst_kind = PHASE_SAVE;
    else if (capture_timeouts > 0 || run_patterns == 0 || burst_count >= run_patterns)
      burst_kind = PHASE_RESTORE;
    else
      burst_kind = PHASE_SHIFT;
    if (burst_kind != PHASE_SAVE && capture_owed)
      report($sformatf("burst %0d started without the capture of the pattern before it", burst_count));
    if (burst_kind == PHASE_SHIFT && edge_number != capture_answer_edge + 1)
      report($sformatf("chain_se rose for pattern %0d at edge %0d, A + 1 is %0d", burst_count + 1, edge_number, capture_answer_edge + 1));
    if (burst_kind == PHASE_RESTORE) begin
      restore_bursts++;
      restore_start_edge = edge_number;
      if (edge_number - 3 < quiesce_edge + run_length + 4)
        report($sformatf("first restore read at edge %0d, before Q + L + 4 = %0d", edge_number - 3, quiesce_edge + run_length + 4));
      // R0 is Q+L+6 with P = 0, and F+3 after the edge F that lowers the last capture_req
      if (run_patterns == 0 && edge_number - 3 != quiesce_edge + run_length + 6)
        report($sformatf("first restore read at edge %0d with P = 0, Q + L + 6 is %0d", edge_number - 3, quiesce_edge + run_length + 6));
      if (run_patterns > 0 && edge_number - 3 != capture_fall_edge + 3)
        report($sformatf("first restore read at edge %0d, the last capture_req fell at edge %0d", edge_number - 3, capture_fall_edge));
    end
  endfunction

  function automatic void end_burst(input longint edge_number);
    in_burst = 0;
    burst_end_edge = edge_number;
    if (shifts != run_length)
      report($sformatf("burst %0d had %0d shifts, expected L = %0d", burst_count, shifts, run_length));
    if (burst_kind == PHASE_SAVE) begin
      save_cycles = edge_number + 2 - quiesce_edge;
    end
    if (burst_kind == PHASE_RESTORE)
      restore_last_shift_edge = edge_number;
    if ((burst_kind == PHASE_SAVE || burst_kind == PHASE_SHIFT) && run_patterns > 0) begin
      capture_owed = 1;
      capture_first_low_edge = -1;
    end
    burst_count++;
  endfunction

  function automatic void close_run(input longint edge_number, input bit by_fault);
    run_active = 0;
    runs_ended++;
    end_edge = edge_number;
    end_by_fault = by_fault;
    if (in_burst)
      report("the run ended during a shift burst");
    if (restore_last_shift_edge >= 0) begin
      restore_cycles = edge_number - (restore_start_edge - 3);
      if (edge_number <= restore_last_shift_edge || edge_number > restore_last_shift_edge + 12)
        report($sformatf("run ended at edge %0d, the last restore shift was at edge %0d", edge_number, restore_last_shift_edge));
    end else if (!(by_fault && quiesce_edge < 0)) begin
      report("the run ended without a restore and not by a quiesce timeout");
    end
    // With quiesce_ack low at the start S, quiesce_req rose at S+1 and the timeout ends the run at S+T+2
    if (by_fault && quiesce_edge < 0 && request_edge >= 0 && run_fresh) begin
      if (edge_number != request_edge + run_quiesce_timeout + 1)
        report($sformatf("quiesce timeout fault at edge %0d, %0d edges after quiesce_req rose, timeout %0d", edge_number,
                         edge_number - request_edge, run_quiesce_timeout));
    end
    if (quiesce_req)
      report("quiesce_req did not fall at the edge that raised core_release or fault");
  endfunction

  // Sample, model and check once per cycle, half a cycle before the edge
  always @(negedge clk) begin
    longint e;
    e = edge_count;
    quiesce_ack_previous_edge = quiesce_ack_at_edge;
    quiesce_ack_at_edge = quiesce_ack;
    capture_ack_at_edge = capture_ack;
    main_reset_ticks = rst_n ? 0 : main_reset_ticks + 1;

    // Shift and capture the pair
    if (pending_shift)
      shift_in(pending_in);
    step_capture_partner();
    step_quiesce_partner();
    chain_so = position_value(chain_length - 1);

    // Check the outputs in main reset
    if (!monitoring) begin
      run_active = 0;
    end else if (main_reset_ticks > 0) begin
      if ({chain_se, capture_req, quiesce_req, core_release, fault} !== 5'b0 || chain_si !== '0)
        report("a main-domain output is not 0 during rst_n");
      if (run_active) begin
        run_active = 0;
        runs_abandoned++;
      end
      in_burst = 0;
      capture_open = 0;
    end else begin

      // Quiesce request, raised only at the edge after one that sampled quiesce_ack low
      if (start_pending && !quiesce_ack_at_edge)
        quiesce_ack_low_since_start = 1;
      if (start_pending && quiesce_ack_at_edge)
        quiesce_ack_high_since_start = 1;
      if (quiesce_req && !previous_quiesce_req) begin
        if (fault)
          report("fault is still high when quiesce_req rises");
        if (quiesce_ack_previous_edge)
          report("quiesce_req rose although quiesce_ack was sampled high at the edge before");
        open_run(e);
      end else if (!quiesce_req && previous_quiesce_req && !(core_release || fault)) begin
        report("quiesce_req fell without core_release or fault");
      end
      if (run_active && quiesce_edge < 0 && e > request_edge && quiesce_ack_at_edge)
        quiesce_edge = e;
      if (run_active && quiesce_edge >= 0 && e == quiesce_edge + 1 && !chain_se)
        report("chain_se did not rise at the edge after Q, the edge that sampled quiesce_ack high");

      // A burst ends at its last shift edge C
      if (!chain_se && in_burst)
        end_burst(e);

      // Capture request, raised at the edge after the first edge from C that sampled capture_ack low
      if (capture_req && !previous_capture_req) begin
        if (!run_active || !capture_owed)
          report("capture_req rose with no pattern waiting for its capture");
        else if (capture_first_low_edge < 0 || e != capture_first_low_edge + 1)
          report($sformatf("capture_req rose at edge %0d, C is %0d and capture_ack was first sampled low at edge %0d", e,
                           burst_end_edge, capture_first_low_edge));
        captures_requested++;
        capture_open = 1;
        capture_owed = 0;
        capture_request_edge = e;
      end else if (capture_owed && capture_first_low_edge >= 0 && e == capture_first_low_edge + 1) begin
        report("capture_req did not rise at the edge after capture_ack was sampled low");
      end
      if (capture_owed && capture_first_low_edge < 0 && !capture_ack_at_edge)
        capture_first_low_edge = e;

      // Capture answer A, after which capture_req falls and the next pattern starts at A+1
      if (capture_answer_edge >= 0 && e == capture_answer_edge + 1) begin
        capture_fall_edge = e;
        if (capture_req)
          report("capture_req did not fall at the edge after the one that sampled capture_ack high");
        if (captures_answered < run_patterns && capture_timeouts == 0 && !chain_se)
          report("chain_se did not rise for the next pattern at the edge after the capture answer");
      end
      if (capture_open && !capture_req) begin
        capture_open = 0;
        capture_timeouts++;
        capture_fall_edge = e;
        if (e != burst_end_edge + run_capture_timeout + 2)
          report($sformatf("capture_req fell at edge %0d with no answer, C + T + 2 is %0d", e, burst_end_edge + run_capture_timeout + 2));
      end else if (capture_open && e > capture_request_edge && capture_ack_at_edge) begin
        capture_open = 0;
        captures_answered++;
        capture_answer_edge = e;
        if (e > burst_end_edge + run_capture_timeout + 1)
          report($sformatf("capture answered at edge %0d taken, C + T + 1 is %0d", e, burst_end_edge + run_capture_timeout + 1));
      end
      if (capture_req && chain_se)
        report("chain_se high during a capture request");

      // Follow the shift bursts
      if (chain_se && !in_burst)
        begin_burst(e);
      if (chain_se)
        take_shift(e + 1);
      if (!chain_se && chain_si !== previous_si)
        report("chain_si changed while chain_se is low");

      // End the run
      release_ticks = core_release ? release_ticks + 1 : 0;
      if (release_ticks == 2)
        report("core_release is longer than one cycle");
      if ((core_release && !previous_release) || (fault && !previous_fault)) begin
        if (core_release && fault)
          report("core_release and fault rose together");
        if (!run_active && fault && !core_release && start_pending && !quiesce_ack_low_since_start) begin
          // A quiesce timeout ends the run before quiesce_req rises when quiesce_ack stays high from the last run
          open_run(e);
          request_edge = -1;
          close_run(e, 1);
        end else if (!run_active) begin
          report("core_release or fault rose with no run");
        end else begin
          // An acknowledge first sampled at the timeout edge S+T+2 comes too late
          if (fault && quiesce_edge == e)
            quiesce_edge = -1;
          close_run(e, fault);
        end
      end
      if (!fault && previous_fault && !fault_may_fall)
        report("fault fell without a start");
    end

    // Record the port phase
    if (!run_active)
      port_phase = PHASE_IDLE;
    else if (quiesce_edge < 0)
      port_phase = PHASE_QUIESCE;
    else if (in_burst)
      port_phase = burst_kind;
    else if (restore_bursts > 0)
      port_phase = PHASE_CHECK;
    else if (run_patterns == 0)
      port_phase = PHASE_DRAIN;
    else
      port_phase = PHASE_CAPTURE;
    phase_history[int'(e % 4096)] = port_phase;

    pending_shift = chain_se && main_reset_ticks == 0;
    pending_in = chain_si;
    previous_si = chain_si;
    previous_capture_req = capture_req;
    previous_quiesce_req = quiesce_req;
    previous_release = core_release;
    previous_fault = fault;
  end

endmodule
