// Run sequencer

module ist_sequencer #(
    parameter int ROW_BITS = 768
) (
    input  logic                      clk,
    input  logic                      rst_n,

    input  logic                      start_request,
    input  logic                      start_busy,
    input  logic [10:0]               cfg_length,
    input  logic [15:0]               cfg_patterns,
    input  logic [15:0]               cfg_quiesce_timeout,
    input  logic [15:0]               cfg_capture_timeout,
    input  logic [255:0]              cfg_expected,
    // Bit 3 of INJECT_CTRL and bit 7 of INJECT_BITS hold no field.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0]               cfg_inject_ctrl,
    input  logic [14:0]               cfg_inject_bits,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic                      start_accepted,
    output logic                      refused_length,
    output logic                      refused_busy,
    output logic                      run_done,
    output logic                      busy,
    output logic [2:0]                phase,
    output logic                      run_pass,
    output logic [4:0]                fault_cause,
    output logic [15:0]               ecc_corrected_count,
    output logic [15:0]               ecc_uncorrectable_count,

    input  logic                      quiesce_ack,
    input  logic                      capture_ack,
    output logic                      quiesce_req,
    output logic                      capture_req,
    output logic                      core_release,
    output logic                      fault,
    output logic                      chain_se,

    input  logic [255:0]              signature,
    input  logic [31:0]               saved_crc,
    input  logic [31:0]               restored_crc,
    input  logic [ROW_BITS/64-1:0]    word_corrected,
    input  logic [ROW_BITS/64-1:0]    word_uncorrectable,

    output logic                      launch,
    output logic                      restore_select,
    output logic [ROW_BITS/256-1:0]   unpack_slot,

    output logic                      save_valid,
    output logic                      misr_valid,
    output logic                      slice_last,
    output logic [ROW_BITS/256-1:0]   slice_bank,
    output logic [7:0]                slice_row,
    output logic                      inject_hit,

    output logic                      restore_valid,
    output logic                      restore_last,

    output logic [ROW_BITS/64-1:0]    row_from_port,
    output logic [ROW_BITS/64-5:0]    row_from_pack,
    output logic [3:0]                fold_save,
    output logic [3:0]                fold_restore,

    output logic                      read_issue,
    output logic [7:0]                read_row,

    output logic                      inject_enable_a,
    output logic                      inject_enable_b,
    output logic                      inject_before_encode,
    output logic [3:0]                inject_word,
    output logic [6:0]                inject_bit_a,
    output logic [6:0]                inject_bit_b
);

    localparam int SLICES = ROW_BITS / 256;
    localparam int WORDS = ROW_BITS / 64;

    localparam logic [2:0] PHASE_IDLE = 3'd0;
    localparam logic [2:0] PHASE_QUIESCE = 3'd1;
    localparam logic [2:0] PHASE_SAVE = 3'd2;
    localparam logic [2:0] PHASE_CAPTURE = 3'd3;
    localparam logic [2:0] PHASE_SHIFT = 3'd4;
    localparam logic [2:0] PHASE_DRAIN = 3'd5;
    localparam logic [2:0] PHASE_RESTORE = 3'd6;
    localparam logic [2:0] PHASE_CHECK = 3'd7;

    localparam logic [4:0] CAUSE_QUIESCE_TIMEOUT = 5'b00001;

    // Run settings, latched at the accepted start
    logic [9:0]               last_index;
    logic                     has_patterns;
    logic [15:0]              capture_timeout;
    logic [255:0]             expected;
    logic [7:0]               inject_row;

    // Run state
    logic [15:0]              patterns_left;
    logic                     phase_first;
    logic [15:0]              timer;
    logic                     capture_timed_out;
    logic                     save_tail;
    logic                     save_drained;
    logic                     restore_started;
    logic [1:0]               check_step;
    logic                     crc_differs;
    logic [7:0]               signature_differs;
    logic [4:0]               cause_pending;

    // Shift counter and the restore pipeline behind it
    logic [9:0]               count_remaining;
    logic [SLICES-1:0]        count_bank;
    logic [7:0]               count_row;
    logic                     count_last;
    logic                     launch_more;
    logic                     head_active;
    logic [3:0]               pipe_active;
    logic [3:0][SLICES-1:0]   pipe_bank;
    logic [3:0]               pipe_last;
    logic                     launched_save;
    logic                     launched_response;

    // ECC counting
    logic [3:0]               corrected_words;
    logic [3:0]               uncorrectable_words;
    logic [3:0]               corrected_total;
    logic [3:0]               uncorrectable_total;
    logic [11:0]              corrected_count;
    logic [11:0]              uncorrectable_count;

    // Handshake inputs, registered at the port
    logic                     quiesce_ack_sampled;
    logic                     capture_ack_sampled;
    logic                     quiesce_req_sampled;
    logic                     capture_req_sampled;

    // Decisions of this cycle
    logic                     length_ok;
    logic                     timer_expired;
    logic                     quiesce_answer;
    logic                     quiesce_timeout_hit;
    logic                     capture_answer;
    logic                     capture_timeout_hit;
    logic                     more_patterns;
    logic                     next_pattern;
    logic                     shift_begin;
    logic                     shift_end;
    logic                     capture_begin;
    logic                     restore_begin;
    logic                     restore_end;
    logic                     check_end;
    logic                     launch_save;
    logic                     launch_response;

    // Accept or refuse a start
    assign busy = (phase != PHASE_IDLE);
    assign length_ok = (cfg_length != 11'd0) && (cfg_length <= 11'(ROW_BITS));
    // start_busy is the busy state of the cycle in which the start was performed. A start
    // performed while idle finds the sequencer still idle, as only an accepted start leaves idle.
    assign start_accepted = start_request && !start_busy && length_ok;
    assign refused_busy = start_request && start_busy;
    assign refused_length = start_request && !start_busy && !length_ok;

    // Sample the acknowledges
    // Each acknowledge is registered before it steers the run, because quiesce_ack
    // enters on the west edge and the launch it starts drives the whole east edge.
    // The request is registered alongside, so that an answer is an acknowledge
    // that was high while the request was already high.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            quiesce_ack_sampled <= 1'b0;
            capture_ack_sampled <= 1'b0;
            quiesce_req_sampled <= 1'b0;
            capture_req_sampled <= 1'b0;
        end else begin
            quiesce_ack_sampled <= quiesce_ack;
            capture_ack_sampled <= capture_ack;
            quiesce_req_sampled <= quiesce_req;
            capture_req_sampled <= capture_req;
        end
    end

    // Answer the handshakes and the timeouts
    // The first edge of a quiesce or capture phase only raises the request, and the
    // timeout then allows TIMEOUT + 1 more edges. An acknowledge sampled on the last
    // of them still counts.
    assign timer_expired = (timer == 16'd0);
    assign quiesce_answer = (phase == PHASE_QUIESCE) && quiesce_req_sampled && quiesce_ack_sampled;
    assign quiesce_timeout_hit = (phase == PHASE_QUIESCE) && !phase_first && !quiesce_answer && timer_expired;
    assign capture_answer = (phase == PHASE_CAPTURE) && capture_req_sampled && capture_ack_sampled;
    assign capture_timeout_hit = (phase == PHASE_CAPTURE) && !phase_first && !capture_answer && timer_expired;
    assign more_patterns = (patterns_left != 16'd1);
    assign next_pattern = capture_answer && more_patterns;

    // Mark the phase boundaries
    assign shift_begin = quiesce_answer || next_pattern;
    assign shift_end = ((phase == PHASE_SAVE) || (phase == PHASE_SHIFT)) && !launch_more;
    assign capture_begin = shift_end && ((phase == PHASE_SHIFT) || has_patterns);
    assign restore_begin = !restore_started && save_drained && ((phase == PHASE_DRAIN) || (phase == PHASE_RESTORE));
    assign restore_end = (phase == PHASE_RESTORE) && restore_valid && restore_last;
    assign check_end = (phase == PHASE_CHECK) && (check_step == 2'd3);
    assign run_done = quiesce_timeout_hit || check_end;

    // Launch a slice on chain_si with every chain_se cycle
    // The first slice of a shift leaves on the edge after the one that samples the acknowledge, and
    // the restore's slices leave four cycles behind the head of the shift counter.
    assign launch = shift_begin || launch_more || pipe_active[3];
    assign launch_save = quiesce_answer || ((phase == PHASE_SAVE) && launch_more);
    assign launch_response = next_pattern || ((phase == PHASE_SHIFT) && launch_more) || (pipe_active[3] && has_patterns);
    assign restore_select = pipe_active[3];
    assign unpack_slot = pipe_bank[3];

    // Read a row whenever the head enters bank 0
    assign read_issue = head_active && count_bank[0];
    assign read_row = count_row;

    // Step the run phase
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= PHASE_IDLE;
        end else begin
            case (phase)
                PHASE_IDLE: begin
                    if (start_accepted) begin
                        phase <= PHASE_QUIESCE;
                    end
                end
                PHASE_QUIESCE: begin
                    if (quiesce_answer) begin
                        phase <= PHASE_SAVE;
                    end else if (quiesce_timeout_hit) begin
                        phase <= PHASE_IDLE;
                    end
                end
                PHASE_SAVE: begin
                    if (shift_end) begin
                        phase <= has_patterns ? PHASE_CAPTURE : PHASE_DRAIN;
                    end
                end
                PHASE_CAPTURE: begin
                    if (next_pattern) begin
                        phase <= PHASE_SHIFT;
                    end else if (capture_answer || capture_timeout_hit) begin
                        phase <= PHASE_RESTORE;
                    end
                end
                PHASE_SHIFT: begin
                    if (shift_end) begin
                        phase <= PHASE_CAPTURE;
                    end
                end
                PHASE_DRAIN: begin
                    if (restore_begin) begin
                        phase <= PHASE_RESTORE;
                    end
                end
                PHASE_RESTORE: begin
                    if (restore_end) begin
                        phase <= PHASE_CHECK;
                    end
                end
                default: begin
                    if (check_end) begin
                        phase <= PHASE_IDLE;
                    end
                end
            endcase
        end
    end

    // Latch the run settings
    always_ff @(posedge clk) begin
        if (start_accepted) begin
            last_index <= 10'(cfg_length - 11'd1);
            has_patterns <= (cfg_patterns != 16'd0);
            capture_timeout <= cfg_capture_timeout;
            expected <= cfg_expected;
            inject_enable_a <= cfg_inject_ctrl[0];
            inject_enable_b <= cfg_inject_ctrl[1];
            inject_before_encode <= cfg_inject_ctrl[2];
            inject_row <= cfg_inject_ctrl[11:4];
            inject_word <= cfg_inject_ctrl[15:12];
            inject_bit_a <= cfg_inject_bits[6:0];
            inject_bit_b <= cfg_inject_bits[14:8];
        end
    end

    // Count patterns, timeouts and the save drain
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            patterns_left <= 16'd0;
            phase_first <= 1'b0;
            timer <= 16'd0;
            capture_timed_out <= 1'b0;
            save_tail <= 1'b0;
            save_drained <= 1'b0;
            restore_started <= 1'b0;
        end else begin
            if (start_accepted) begin
                patterns_left <= cfg_patterns;
            end else if (capture_answer) begin
                patterns_left <= patterns_left - 16'd1;
            end

            phase_first <= start_accepted || capture_begin;
            if (start_accepted) begin
                timer <= cfg_quiesce_timeout;
            end else if (capture_begin) begin
                timer <= capture_timeout;
            end else if (((phase == PHASE_QUIESCE) || (phase == PHASE_CAPTURE)) && !phase_first && !timer_expired) begin
                timer <= timer - 16'd1;
            end

            if (start_accepted) begin
                capture_timed_out <= 1'b0;
            end else if (capture_timeout_hit) begin
                capture_timed_out <= 1'b1;
            end

            // The last save write and the saved CRC go in two edges after the last save slice is sampled
            save_tail <= save_valid && slice_last;
            if (start_accepted) begin
                save_drained <= 1'b0;
            end else if (save_tail) begin
                save_drained <= 1'b1;
            end

            if (start_accepted) begin
                restore_started <= 1'b0;
            end else if (restore_begin) begin
                restore_started <= 1'b1;
            end
        end
    end

    // Drive the four-phase requests
    // Each request rises on an edge after the one that began its phase, once the
    // acknowledge is sampled low there, and never on the edge of a timeout.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            quiesce_req <= 1'b0;
            capture_req <= 1'b0;
        end else begin
            if (run_done) begin
                quiesce_req <= 1'b0;
            end else if ((phase == PHASE_QUIESCE) && !quiesce_ack_sampled) begin
                quiesce_req <= 1'b1;
            end

            if (capture_answer || capture_timeout_hit) begin
                capture_req <= 1'b0;
            end else if ((phase == PHASE_CAPTURE) && !capture_ack_sampled) begin
                capture_req <= 1'b1;
            end
        end
    end

    // Advance the shift counter
    // In a save or shift it follows the launched slice. In a restore it is the head
    // that issues the reads, and it runs every cycle from the restore's start.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count_remaining <= 10'd0;
            count_bank <= SLICES'(1);
            count_row <= 8'h00;
            count_last <= 1'b0;
            launch_more <= 1'b0;
            head_active <= 1'b0;
            pipe_active <= 4'b0000;
        end else begin
            if (shift_begin || restore_begin) begin
                count_remaining <= last_index;
                count_bank <= SLICES'(1);
                count_row <= 8'h00;
                count_last <= (last_index == 10'd0);
            end else if (launch_more || head_active) begin
                count_remaining <= count_remaining - 10'd1;
                count_bank <= {count_bank[SLICES-2:0], count_bank[SLICES-1]};
                if (count_bank[SLICES-1]) begin
                    count_row <= count_row + 8'd1;
                end
                count_last <= (count_remaining == 10'd1);
            end

            if (shift_begin) begin
                launch_more <= (last_index != 10'd0);
            end else if (launch_more) begin
                launch_more <= (count_remaining != 10'd1);
            end

            if (restore_begin) begin
                head_active <= 1'b1;
            end else if (head_active) begin
                head_active <= !count_last;
            end

            pipe_active <= {pipe_active[2:0], head_active};
        end
    end

    // Carry the head's bank and last flag to the launch
    always_ff @(posedge clk) begin
        pipe_bank <= {pipe_bank[2:0], count_bank};
        pipe_last <= {pipe_last[2:0], count_last};
    end

    // Follow each launched slice and its response to the port registers
    // chain_se is high exactly while chain_si holds a launched slice, and the
    // chain_so port register holds that shift's response one cycle later.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            chain_se <= 1'b0;
            launched_save <= 1'b0;
            launched_response <= 1'b0;
            restore_last <= 1'b0;
            misr_valid <= 1'b0;
            slice_last <= 1'b0;
            slice_row <= 8'h00;
            inject_hit <= 1'b0;
        end else begin
            chain_se <= launch;
            launched_save <= launch_save;
            launched_response <= launch_response;
            restore_last <= pipe_active[3] && pipe_last[3];
            misr_valid <= launched_response;
            slice_last <= count_last;
            slice_row <= count_row;
            inject_hit <= (inject_enable_a || inject_enable_b) && (count_row == inject_row);
        end
    end

    // Copy the row and fold selects next to their loads
    // slice_bank selects each word of the row between the chain_so port
    // register and the pack registers, and save_valid and restore_valid select
    // the slice that the CRC folds. As single registers they reached their 256
    // to 768 loads through five levels of buffers across the die. Each word of
    // the row gets its own port select, and each word that has a pack register
    // its own pack select, decoded one edge ahead from the bank count. Each chain
    // group of the fold gets its own pair of valid bits. The originals stay for
    // the clock gate enables and the save memory's write. The keep attribute
    // stops synthesis from merging the copies with each other or the originals.
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            save_valid <= 1'b0;
            restore_valid <= 1'b0;
            slice_bank <= SLICES'(1);
        end else begin
            save_valid <= launched_save;
            restore_valid <= pipe_active[3];
            slice_bank <= count_bank;
        end
    end

    for (genvar w = 0; w < WORDS; w++) begin : g_row_select
        (* keep *)
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                row_from_port[w] <= (w / 4 == 0);
            end else begin
                row_from_port[w] <= count_bank[w / 4];
            end
        end
    end

    for (genvar w = 0; w < WORDS - 4; w++) begin : g_pack_select
        (* keep *)
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                row_from_pack[w] <= 1'b0;
            end else begin
                row_from_pack[w] <= |(count_bank >> (w / 4 + 1));
            end
        end
    end

    for (genvar g = 0; g < 4; g++) begin : g_fold_select
        (* keep *)
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                fold_save[g] <= 1'b0;
                fold_restore[g] <= 1'b0;
            end else begin
                fold_save[g] <= launched_save;
                fold_restore[g] <= pipe_active[3];
            end
        end
    end

    // Count corrected and uncorrectable words
    always_comb begin
        corrected_total = 4'd0;
        uncorrectable_total = 4'd0;
        for (int w = 0; w < WORDS; w++) begin
            corrected_total = corrected_total + 4'(word_corrected[w]);
            uncorrectable_total = uncorrectable_total + 4'(word_uncorrectable[w]);
        end
    end

    // Count in 12 bits without saturation. A restore reads at most 256 rows of 12 words,
    // so a count cleared at the start never reaches the 0xFFFF limit.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            corrected_words <= 4'd0;
            uncorrectable_words <= 4'd0;
            corrected_count <= 12'd0;
            uncorrectable_count <= 12'd0;
        end else begin
            corrected_words <= corrected_total;
            uncorrectable_words <= uncorrectable_total;
            if (start_accepted) begin
                corrected_count <= 12'd0;
                uncorrectable_count <= 12'd0;
            end else begin
                corrected_count <= corrected_count + 12'(corrected_words);
                uncorrectable_count <= uncorrectable_count + 12'(uncorrectable_words);
            end
        end
    end

    assign ecc_corrected_count = {4'd0, corrected_count};
    assign ecc_uncorrectable_count = {4'd0, uncorrectable_count};

    // Check the restore in three registered steps
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            check_step <= 2'd0;
            crc_differs <= 1'b0;
            signature_differs <= 8'h00;
            cause_pending <= 5'b00000;
        end else begin
            if (restore_end) begin
                check_step <= 2'd0;
            end else if (phase == PHASE_CHECK) begin
                check_step <= check_step + 2'd1;
            end

            if ((phase == PHASE_CHECK) && (check_step == 2'd1)) begin
                crc_differs <= (saved_crc != restored_crc);
                for (int k = 0; k < 8; k++) begin
                    signature_differs[k] <= (signature[32*k +: 32] != expected[32*k +: 32]);
                end
            end

            if ((phase == PHASE_CHECK) && (check_step == 2'd2)) begin
                cause_pending[0] <= 1'b0;
                cause_pending[1] <= capture_timed_out;
                cause_pending[2] <= crc_differs;
                cause_pending[3] <= has_patterns && !capture_timed_out && (|signature_differs);
                cause_pending[4] <= (uncorrectable_count != 12'd0);
            end
        end
    end

    // End the run with core_release or fault
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fault <= 1'b0;
            fault_cause <= 5'b00000;
            run_pass <= 1'b0;
            core_release <= 1'b0;
        end else begin
            if (start_accepted) begin
                fault <= 1'b0;
                fault_cause <= 5'b00000;
                run_pass <= 1'b0;
            end else if (quiesce_timeout_hit) begin
                fault <= 1'b1;
                fault_cause <= CAUSE_QUIESCE_TIMEOUT;
            end else if (check_end) begin
                fault <= (cause_pending != 5'b00000);
                fault_cause <= cause_pending;
                run_pass <= (cause_pending == 5'b00000);
            end
            core_release <= check_end && (cause_pending == 5'b00000);
        end
    end

endmodule
