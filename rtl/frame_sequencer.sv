// Frame sequencer

module frame_sequencer (
    input  logic        clk,
    input  logic        reset,
    input  logic        adc_reset,
    input  logic        scan_mode,

    // framer descriptor
    input  logic        desc_valid,
    output logic        desc_ready,
    input  logic [9:0]  desc_window_start,
    input  logic [1:0]  desc_code,
    input  logic [15:0] desc_burst_id,

    // framer result
    output logic        res_valid,
    input  logic        res_ready,
    output logic [95:0] res_data,

    // frame ring
    output logic        fill_armed,
    output logic [1:0]  fill_slot,
    output logic        fill_abort,
    input  logic        window_start,
    input  logic        window_taken,
    input  logic [47:0] window_coarse,
    input  logic        fill_done,
    input  logic        fill_short,
    output logic [1:0]  read_slot,

    // engine control
    output logic        engine_abort,
    output logic [1:0]  code_set,
    output logic        corr_start,
    output logic [9:0]  corr_window_start,
    input  logic        corr_done,
    input  logic [9:0]  peak_lag,
    input  logic [27:0] peak_magnitude,
    output logic        dft_start,
    input  logic        dft_done,
    output logic        fit_start,
    input  logic        fit_done,
    input  logic        fit_error,
    input  logic [31:0] fraction,
    input  logic [11:0] metric,

    // code table reads
    input  logic        corr_code_request,
    input  logic [7:0]  corr_code_address,
    input  logic        dft_code_request,
    input  logic [7:0]  dft_code_address,
    input  logic        fit_code_request,
    input  logic [7:0]  fit_code_address,
    output logic [31:0] code_data,
    output logic        code_valid,

    // twiddle table access
    output logic        twiddle_request,
    output logic        twiddle_write,
    output logic [8:0]  twiddle_address,
    output logic [31:0] twiddle_wdata,
    output logic        twiddle_copy,
    input  logic        twiddle_done,
    input  logic [31:0] twiddle_rdata,

    // registers, clk_cfg
    input  logic        cfg_enable,
    input  logic [10:0] cfg_prefix,
    input  logic [23:0] cfg_window_timeout,
    input  logic        table_request,
    input  logic        table_write,
    input  logic [11:0] table_address,
    input  logic [31:0] table_wdata,
    input  logic        table_copy,
    output logic        table_ack,
    output logic        table_error,
    output logic [31:0] table_rdata,
    output logic [15:0] status,
    output logic        event_result,
    output logic        event_discard,
    output logic        event_flagged
);

    typedef enum logic [2:0] {
        SLOT_FREE,
        SLOT_ARMED,
        SLOT_FILLING,
        SLOT_FILLED,
        SLOT_RUNNING,
        SLOT_DONE,
        SLOT_SHOWN
    } slot_state_t;

    typedef enum logic [2:0] {
        ENGINE_IDLE,
        ENGINE_CORR,
        ENGINE_DFT,
        ENGINE_FIT,
        ENGINE_STORE
    } engine_state_t;

    typedef enum logic [1:0] {
        TABLE_IDLE,
        TABLE_CODE,
        TABLE_TWIDDLE,
        TABLE_ACK
    } table_state_t;

    // quality flags, in QUAL bit order 15:12
    localparam logic [3:0] FLAG_NONE         = 4'b0000;
    localparam logic [3:0] FLAG_NO_WINDOW    = 4'b1000;
    localparam logic [3:0] FLAG_WINDOW_ERROR = 4'b0100;
    localparam logic [3:0] FLAG_FIT_ERROR    = 4'b0010;
    localparam logic [3:0] FLAG_ABORTED      = 4'b0001;

    // framer input registers
    logic        desc_valid_q;
    logic [9:0]  desc_start_q;
    logic [1:0]  desc_code_q;
    logic [15:0] desc_id_q;
    logic        desc_ready_seen;
    logic        accept;
    logic        accept_arms;
    logic [3:0]  offer_age;
    logic        offer_settled;
    logic        offer_supersedes;
    logic        desc_window_error;

    // slots
    slot_state_t slot_state [4];
    logic [15:0] slot_id [4];
    logic [9:0]  slot_start [4];
    logic [1:0]  slot_code [4];
    logic        slot_window_error [4];
    logic [3:0]  slot_flags [4];
    logic [47:0] slot_stamp [4];
    logic [15:0] slot_fraction [4];
    logic [11:0] slot_metric [4];
    logic [1:0]  alloc_pointer;
    logic [1:0]  show_pointer;
    logic [1:0]  free_pointer;
    logic [2:0]  slot_count;

    // pairing and timeouts
    logic        armed;
    logic [3:0]  armed_age;
    logic        armed_settled;
    logic [1:0]  armed_slot;
    logic [23:0] armed_timer;
    logic        arm_expire;
    logic        filling;
    logic [1:0]  filling_slot;
    logic [23:0] filling_timer;
    logic        fill_expire;
    logic        window_take;
    logic        window_discard;
    logic        missed;
    logic        flushing;
    logic        flush_now;

    // engine
    engine_state_t engine_state;
    logic        engine_pick;
    logic        pick_found;
    logic [1:0]  pick_slot;
    logic [1:0]  process_slot;
    logic [9:0]  process_lag;
    logic [47:0] process_stamp;
    logic [31:0] process_fraction;
    logic [11:0] process_metric;
    logic        process_fit_error;
    logic [47:0] estimate_stamp;

    // results
    logic        show_load;
    logic        res_valid_delayed;
    logic        taken;
    logic [3:0]  show_flags;
    logic        show_zero_time;
    logic        show_flagged;
    logic        taken_delayed;
    logic        flagged_taken;
    logic        flagged_delayed;
    logic [1:0]  discard_pending;
    logic        discard_send;
    logic        discard_send_delayed;

    // table access
    table_state_t table_state;
    logic [1:0]  table_wait;
    logic        tables_open;
    logic        tables_open_q;
    logic        code_table_select;
    logic        code_select;
    logic [7:0]  code_address;
    logic [31:0] unused_rdata;
    logic        unused_valid;

    // register the framer inputs with no logic ahead of them
    always_ff @(posedge clk) begin
        desc_valid_q <= desc_valid;
        desc_start_q <= desc_window_start;
        desc_code_q  <= desc_code;
        desc_id_q    <= desc_burst_id;
    end

    // see each transfer one cycle late
    assign accept      = desc_valid_q & desc_ready_seen;
    assign flush_now   = adc_reset | flushing;
    assign accept_arms = accept & ~missed & ~flush_now;

    // Age each offer, also in reset. A window whose first word reached the pin before desc_valid
    // leaves the FIFO at most 8 cycles after the offer is first sampled, so a window that starts
    // before the age reaches 15 is never paired with that offer.
    always_ff @(posedge clk) begin
        if (~desc_valid_q | accept) begin
            offer_age <= 4'd0;
        end else if (~offer_settled) begin
            offer_age <= offer_age + 4'd1;
        end
    end

    assign offer_settled    = &offer_age;
    assign offer_supersedes = armed & desc_valid_q & offer_settled;

    // check the window against the prefix
    assign desc_window_error = ({1'b0, desc_start_q} + 11'd255) > cfg_prefix;

    // Compute desc_ready one cycle ahead. It stays low in the cycle after it was high and
    // in the cycle that registers a transfer, so a transfer is counted before the next offer.
    always_ff @(posedge clk) begin
        if (reset) begin
            desc_ready      <= 1'b0;
            desc_ready_seen <= 1'b0;
        end else begin
            desc_ready      <= ~desc_ready & ~accept & ~armed & (slot_count != 3'd4) & cfg_enable & ~flush_now;
            desc_ready_seen <= desc_ready;
        end
    end

    // pairing with the ring
    assign arm_expire     = armed & ((armed_timer == 24'd0) | offer_supersedes);
    assign fill_expire    = filling & (filling_timer == 24'd0);
    assign fill_armed     = (armed & armed_settled & ~arm_expire) | (accept_arms & offer_settled);
    assign fill_slot      = armed ? armed_slot : alloc_pointer;
    assign fill_abort     = fill_expire;
    assign window_take    = window_start & window_taken;
    assign window_discard = window_start & ~window_taken;

    // arm the accepted descriptor
    always_ff @(posedge clk) begin
        if (reset | adc_reset) begin
            armed <= 1'b0;
        end else if (accept_arms & ~window_take) begin
            armed <= 1'b1;
        end else if (arm_expire | window_take) begin
            armed <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (accept_arms) begin
            armed_slot  <= alloc_pointer;
            armed_timer <= cfg_window_timeout;
        end else if (armed & ~arm_expire) begin
            armed_timer <= armed_timer - 24'd1;
        end
    end

    // carry the offer's age into the armed descriptor
    always_ff @(posedge clk) begin
        if (accept_arms) begin
            armed_age <= offer_settled ? offer_age : offer_age + 4'd1;
        end else if (~armed_settled) begin
            armed_age <= armed_age + 4'd1;
        end
    end

    assign armed_settled = &armed_age;

    // The fill inherits the armed timer, so the timeout runs from acceptance to the 512th word.
    always_ff @(posedge clk) begin
        if (reset | adc_reset) begin
            filling <= 1'b0;
        end else if (window_take) begin
            filling <= 1'b1;
        end else if (fill_expire | fill_done) begin
            filling <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (window_take) begin
            filling_slot  <= fill_slot;
            filling_timer <= armed ? armed_timer - 24'd1 : cfg_window_timeout;
        end else if (filling & ~fill_expire) begin
            filling_timer <= filling_timer - 24'd1;
        end
    end

    // Remember a descriptor offered while its window went by. A window that reaches the pin
    // during either reset is never seen, so a settled offer held through one is marked too. An
    // offer younger than that at the release has its window after the FIFO runs again.
    always_ff @(posedge clk) begin
        if (reset) begin
            missed <= desc_valid_q & offer_settled;
        end else if (accept) begin
            missed <= 1'b0;
        end else if (desc_valid_q & offer_settled & (adc_reset | window_discard)) begin
            missed <= 1'b1;
        end else if (~desc_valid_q) begin
            missed <= 1'b0;
        end
    end

    // hold the flush until every slot is free
    always_ff @(posedge clk) begin
        if (reset) begin
            flushing <= 1'b0;
        end else if (adc_reset) begin
            flushing <= 1'b1;
        end else if ((slot_count == 3'd0) & ~accept & ~desc_ready) begin
            flushing <= 1'b0;
        end
    end

    // pick the oldest filled slot
    always_comb begin
        pick_found = 1'b0;
        pick_slot  = free_pointer;
        for (int k = 3; k >= 0; k--) begin
            if (slot_state[free_pointer + 2'(k)] == SLOT_FILLED) begin
                pick_found = 1'b1;
                pick_slot  = free_pointer + 2'(k);
            end
        end
    end

    assign engine_pick = (engine_state == ENGINE_IDLE) & pick_found & ~flush_now;

    // run correlation, transform and fit
    always_ff @(posedge clk) begin
        if (reset | adc_reset) begin
            engine_state <= ENGINE_IDLE;
            corr_start   <= 1'b0;
            dft_start    <= 1'b0;
            fit_start    <= 1'b0;
        end else begin
            corr_start <= 1'b0;
            dft_start  <= 1'b0;
            fit_start  <= 1'b0;
            case (engine_state)
                ENGINE_IDLE: begin
                    if (engine_pick) begin
                        corr_start   <= 1'b1;
                        engine_state <= ENGINE_CORR;
                    end
                end
                ENGINE_CORR: begin
                    if (corr_done) begin
                        dft_start    <= 1'b1;
                        engine_state <= ENGINE_DFT;
                    end
                end
                ENGINE_DFT: begin
                    if (dft_done) begin
                        fit_start    <= 1'b1;
                        engine_state <= ENGINE_FIT;
                    end
                end
                ENGINE_FIT: begin
                    if (fit_done) begin
                        engine_state <= ENGINE_STORE;
                    end
                end
                default: begin
                    engine_state <= ENGINE_IDLE;
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            read_slot         <= 2'd0;
            code_set          <= 2'd0;
            corr_window_start <= 10'd0;
            engine_abort      <= 1'b0;
        end else begin
            engine_abort <= adc_reset;
            if (engine_pick) begin
                read_slot         <= pick_slot;
                code_set          <= slot_code[pick_slot];
                corr_window_start <= slot_start[pick_slot];
            end
        end
    end

    // collect the engine results
    always_ff @(posedge clk) begin
        if (engine_pick) begin
            process_slot <= pick_slot;
        end
        if ((engine_state == ENGINE_CORR) & corr_done) begin
            process_lag <= peak_lag;
        end
        if (engine_state == ENGINE_DFT) begin
            process_stamp <= slot_stamp[process_slot] + {38'd0, process_lag};
        end
        if ((engine_state == ENGINE_FIT) & fit_done) begin
            process_fraction  <= fraction;
            process_metric    <= metric;
            process_fit_error <= fit_error;
        end
    end

    // add the fraction's integer part to the stamp
    assign estimate_stamp = process_stamp + {{32{process_fraction[31]}}, process_fraction[31:16]};

    // Update the slots. While adc_reset is high every accepted descriptor completes aborted,
    // except a result already presented or loaded in that cycle, which leaves as it is.
    always_ff @(posedge clk) begin
        for (int i = 0; i < 4; i++) begin
            if (reset) begin
                slot_state[i] <= SLOT_FREE;
            end else if (adc_reset & (slot_state[i] != SLOT_FREE) & (slot_state[i] != SLOT_SHOWN)
                         & ~(show_load & (show_pointer == 2'(i)))) begin
                slot_state[i] <= SLOT_DONE;
                slot_flags[i] <= FLAG_ABORTED;
            end else begin
                case (slot_state[i])
                    SLOT_FREE: begin
                        if (accept & (alloc_pointer == 2'(i))) begin
                            slot_id[i]           <= desc_id_q;
                            slot_start[i]        <= desc_start_q;
                            slot_code[i]         <= desc_code_q;
                            slot_window_error[i] <= desc_window_error;
                            slot_flags[i]        <= FLAG_NONE;
                            if (flush_now) begin
                                slot_state[i] <= SLOT_DONE;
                                slot_flags[i] <= FLAG_ABORTED;
                            end else if (missed) begin
                                slot_state[i] <= SLOT_DONE;
                                slot_flags[i] <= FLAG_NO_WINDOW;
                            end else if (window_take) begin
                                slot_state[i] <= SLOT_FILLING;
                                slot_stamp[i] <= window_coarse;
                            end else begin
                                slot_state[i] <= SLOT_ARMED;
                            end
                        end
                    end
                    SLOT_ARMED: begin
                        if (arm_expire) begin
                            slot_state[i] <= SLOT_DONE;
                            slot_flags[i] <= FLAG_NO_WINDOW;
                        end else if (window_take) begin
                            slot_state[i] <= SLOT_FILLING;
                            slot_stamp[i] <= window_coarse;
                        end
                    end
                    SLOT_FILLING: begin
                        if (filling_slot == 2'(i)) begin
                            if (fill_expire) begin
                                slot_state[i] <= SLOT_DONE;
                                slot_flags[i] <= FLAG_ABORTED;
                            end else if (fill_done & fill_short) begin
                                slot_state[i] <= SLOT_DONE;
                                slot_flags[i] <= FLAG_ABORTED;
                            end else if (fill_done & slot_window_error[i]) begin
                                slot_state[i] <= SLOT_DONE;
                                slot_flags[i] <= FLAG_WINDOW_ERROR;
                            end else if (fill_done) begin
                                slot_state[i] <= SLOT_FILLED;
                            end
                        end
                    end
                    SLOT_FILLED: begin
                        if (engine_pick & (pick_slot == 2'(i))) begin
                            slot_state[i] <= SLOT_RUNNING;
                        end
                    end
                    SLOT_RUNNING: begin
                        if ((engine_state == ENGINE_STORE) & (process_slot == 2'(i))) begin
                            slot_state[i] <= SLOT_DONE;
                            if (process_fit_error) begin
                                slot_flags[i] <= FLAG_FIT_ERROR;
                                slot_stamp[i] <= process_stamp;
                            end else begin
                                slot_stamp[i] <= estimate_stamp;
                            end
                            slot_fraction[i] <= process_fraction[15:0];
                            slot_metric[i]   <= process_metric;
                        end
                    end
                    SLOT_DONE: begin
                        if (show_load & (show_pointer == 2'(i))) begin
                            slot_state[i] <= SLOT_SHOWN;
                        end
                    end
                    SLOT_SHOWN: begin
                        if (taken & (free_pointer == 2'(i))) begin
                            slot_state[i] <= SLOT_FREE;
                        end
                    end
                    default: begin
                        slot_state[i] <= SLOT_FREE;
                    end
                endcase
            end
        end
    end

    // advance the slot pointers
    always_ff @(posedge clk) begin
        if (reset) begin
            alloc_pointer <= 2'd0;
            show_pointer  <= 2'd0;
            free_pointer  <= 2'd0;
            slot_count    <= 3'd0;
        end else begin
            alloc_pointer <= alloc_pointer + 2'(accept);
            show_pointer  <= show_pointer + 2'(show_load);
            free_pointer  <= free_pointer + 2'(taken);
            slot_count    <= slot_count + 3'(accept) - 3'(taken);
        end
    end

    // present results in acceptance order
    assign show_load      = ~res_valid & (slot_state[show_pointer] == SLOT_DONE);
    assign show_flags     = slot_flags[show_pointer];
    assign show_flagged   = |show_flags;
    assign show_zero_time = show_flags[3] | show_flags[0];

    // res_ready drives only the next state of res_valid, and res_data loads only while res_valid is low
    always_ff @(posedge clk) begin
        if (reset) begin
            res_valid         <= 1'b0;
            res_valid_delayed <= 1'b0;
        end else begin
            res_valid         <= res_valid ? ~res_ready : show_load;
            res_valid_delayed <= res_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (show_load) begin
            res_data[95:80] <= slot_id[show_pointer];
            res_data[79:32] <= show_zero_time ? 48'd0 : slot_stamp[show_pointer];
            res_data[31:16] <= show_flagged ? 16'd0 : slot_fraction[show_pointer];
            res_data[15:12] <= show_flags;
            res_data[11:0]  <= show_flagged ? 12'd0 : slot_metric[show_pointer];
        end
    end

    // res_valid falls only when a result is taken
    assign taken         = res_valid_delayed & ~res_valid;
    assign flagged_taken = taken & (|res_data[15:12]);

    // Stretch each event over two clk_core cycles, so exactly one clk_cfg edge samples it.
    // Results are taken at most every other cycle; discards are paced by a small count.
    assign discard_send = (discard_pending != 2'd0) & ~discard_send_delayed;

    always_ff @(posedge clk) begin
        if (reset) begin
            taken_delayed        <= 1'b0;
            flagged_delayed      <= 1'b0;
            discard_pending      <= 2'd0;
            discard_send_delayed <= 1'b0;
            event_result         <= 1'b0;
            event_flagged        <= 1'b0;
            event_discard        <= 1'b0;
        end else begin
            taken_delayed        <= taken;
            flagged_delayed      <= flagged_taken;
            discard_send_delayed <= discard_send;
            event_result         <= taken | taken_delayed;
            event_flagged        <= flagged_taken | flagged_delayed;
            event_discard        <= discard_send | discard_send_delayed;
            if (window_discard & ~discard_send & (discard_pending != 2'd3)) begin
                discard_pending <= discard_pending + 2'd1;
            end else if (~window_discard & discard_send) begin
                discard_pending <= discard_pending - 2'd1;
            end
        end
    end

    // Open the tables only with acceptance off and nothing in flight. rst_adc_n and its flush
    // do not close them by themselves, because with no slot in use there is nothing to abort.
    assign tables_open = ~cfg_enable & (slot_count == 3'd0) & ~accept & ~desc_ready & ~armed
                         & (engine_state == ENGINE_IDLE);

    always_ff @(posedge clk) begin
        if (reset) begin
            tables_open_q <= 1'b0;
            status        <= 16'h0000;
        end else begin
            tables_open_q <= tables_open;
            status        <= {8'h00, flush_now, slot_count, res_valid, armed,
                              (engine_state != ENGINE_IDLE), tables_open};
        end
    end

    // Serve table accesses with a four-phase handshake. table_request and the table fields
    // come from clk_cfg registers that hold while the request is high, and table_ack holds
    // until the request falls, so each side sees the other for at least two clk_core cycles.
    // A request that meets the assertion of rst_core_n completes with SLVERR on the clk_cfg
    // side. A code table or twiddle write issued before that edge still completes, and none
    // is issued after it, because the SRAM pin registers reset synchronously.
    always_ff @(posedge clk) begin
        if (reset) begin
            table_state     <= TABLE_IDLE;
            table_ack       <= 1'b0;
            table_error     <= 1'b0;
            twiddle_request <= 1'b0;
        end else begin
            twiddle_request <= 1'b0;
            case (table_state)
                TABLE_IDLE: begin
                    if (table_request) begin
                        if (~tables_open_q | (table_address[11:10] == 2'b00)) begin
                            table_error <= 1'b1;
                            table_ack   <= 1'b1;
                            table_state <= TABLE_ACK;
                        end else if (table_address[11]) begin
                            twiddle_request <= 1'b1;
                            table_state     <= TABLE_TWIDDLE;
                        end else begin
                            table_state <= TABLE_CODE;
                        end
                    end
                end
                TABLE_CODE: begin
                    if (table_wait == 2'd3) begin
                        table_error <= 1'b0;
                        table_ack   <= 1'b1;
                        table_state <= TABLE_ACK;
                    end
                end
                TABLE_TWIDDLE: begin
                    if (twiddle_done) begin
                        table_error <= 1'b0;
                        table_ack   <= 1'b1;
                        table_state <= TABLE_ACK;
                    end
                end
                default: begin
                    if (~table_request) begin
                        table_ack   <= 1'b0;
                        table_state <= TABLE_IDLE;
                    end
                end
            endcase
        end
    end

    // count the code table latency and keep the read data
    always_ff @(posedge clk) begin
        if (table_state == TABLE_CODE) begin
            table_wait <= table_wait + 2'd1;
        end else begin
            table_wait <= 2'd0;
        end
        if ((table_state == TABLE_IDLE) & table_request) begin
            table_rdata <= 32'h00000000;
        end else if ((table_state == TABLE_CODE) & code_valid) begin
            table_rdata <= code_data;
        end else if ((table_state == TABLE_TWIDDLE) & twiddle_done) begin
            table_rdata <= twiddle_rdata;
        end
    end

    // forward twiddle accesses to the transform
    assign twiddle_write   = table_write;
    assign twiddle_address = table_address[10:2];
    assign twiddle_wdata   = table_wdata;
    assign twiddle_copy    = table_copy;

    // share the code table between the engine and table access
    assign code_table_select = (table_state == TABLE_CODE) & (table_wait == 2'd0);
    assign code_select       = code_table_select | corr_code_request | dft_code_request | fit_code_request;

    always_comb begin
        if (code_table_select) begin
            code_address = table_address[9:2];
        end else if (corr_code_request) begin
            code_address = corr_code_address;
        end else if (dft_code_request) begin
            code_address = dft_code_address;
        end else begin
            code_address = fit_code_address;
        end
    end

    // Connect the read data straight through: the engine expects it exactly three cycles after a request.
    sram_256x32 u_code_table (
        .clk           (clk),
        .reset         (reset),
        .scan_mode     (scan_mode),
        .port0_select  (code_select),
        .port0_write   (code_table_select & table_write),
        .port0_mask    (4'hF),
        .port0_address (code_address),
        .port0_wdata   (table_wdata),
        .port0_rdata   (code_data),
        .port0_valid   (code_valid),
        .port1_select  (1'b0),
        .port1_address (8'd0),
        .port1_rdata   (unused_rdata),
        .port1_valid   (unused_valid)
    );

endmodule
