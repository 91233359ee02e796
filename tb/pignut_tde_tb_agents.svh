// PIGNUT-TDE testbench agents and checkers

    // descriptors offered and accepted
    typedef struct {
        int          number;
        logic [15:0] id;
        logic [9:0]  window_start;
        logic [1:0]  code;
        int          kind;
        int          record;
        int          tag;
        bit          timed;
    } offer_t;

    typedef struct {
        int          number;
        logic [15:0] id;
        logic [9:0]  window_start;
        int          kind;
        int          other_kind;
        int          record;
        int          tag;
        longint      accept_cycle;
        longint      earliest_cycle;
        longint      latest_cycle;
        longint      abort_cycle;
    } expect_t;

    typedef struct {
        int source;
        int length;
        int tag;
        int gap;
    } window_t;

    offer_t      offer_queue [$];
    offer_t      offer_now;
    bit          offer_busy = 1'b0;
    bit          offer_taken = 1'b0;
    int          offers_made = 0;
    int          offers_accepted = 0;
    longint      accept_cycle_of [0:MAX_TAGS-1];
    bit          accepted_flag [0:MAX_TAGS-1];
    expect_t     expect_queue [$];
    int          results_seen = 0;
    longint      result_cycles [$];
    bit          id_seen [logic [15:0]];
    int          delivered_kind [logic [15:0]];
    logic [15:0] next_id = 16'h1000;

    // register values as the core holds them
    int          prefix_value = 256;
    int          timeout_value = 65535;
    bit          enable_value = 1'b0;
    longint      enable_off_cycle = -1;
    int          discards_expected = 0;
    logic [2:0]  irq_enable_value = 3'b000;

    // sample port state
    window_t     window_queue [$];
    window_t     window_now;
    bit          window_active = 1'b0;
    int          window_index = 0;
    int          low_words = 0;
    longint      adc_edges = 0;
    int          tags_made = 0;
    longint      window_coarse [0:MAX_TAGS-1];
    longint      window_pin_cycle [0:MAX_TAGS-1];
    realtime     window_pin_time [0:MAX_TAGS-1];
    longint      window_end_cycle [0:MAX_TAGS-1];
    bit          window_launched [0:MAX_TAGS-1];
    bit          window_finished [0:MAX_TAGS-1];
    int          noise_amplitude = 96;

    // reset tracking
    longint      core_reset_cycle = 0;
    longint      core_release_cycle = 0;
    bit          core_queue_cleared = 1'b1;
    longint      adc_reset_cycle = -1000;
    longint      cfg_reset_cycle = 0;
    int          cfg_resets = 0;
    bit          started = 1'b0;

    // result port state
    int          ready_mode = 1;
    localparam int READY_LOW = 0;
    localparam int READY_HIGH = 1;
    localparam int READY_TOGGLE = 2;
    localparam int READY_RANDOM = 3;
    logic        last_res_valid = 1'b0;
    logic        last_res_ready = 1'b0;
    logic [95:0] last_res_data = 96'h0;
    logic        last_desc_ready = 1'b0;
    bit          last_transfer = 1'b0;
    longint      present_cycle = 0;
    longint      previous_transfer_cycle = 0;
    bit          print_results = 1'b1;

    // AXI state
    bit          axi_lock = 1'b0;
    bit          axi_shared = 1'b0;
    logic        last_bvalid = 1'b0;
    logic        last_bready = 1'b0;
    logic [1:0]  last_bresp = 2'b00;
    logic        last_rvalid = 1'b0;
    logic        last_rready = 1'b0;
    logic [31:0] last_rdata = 32'h0;
    logic [1:0]  last_rresp = 2'b00;
    int          last_cfg_resets = 0;
    int          cfg_low_cycles = 0;
    realtime     write_response_time = 0.0;
    int          core_low_cycles = 0;
    int          adc_low_cycles = 0;

    // new tags and IDs
    function automatic int new_tag();
        int tag;
        tag = tags_made;
        tags_made++;
        window_launched[tag] = 1'b0;
        window_finished[tag] = 1'b0;
        window_coarse[tag] = -1;
        return tag;
    endfunction

    function automatic logic [15:0] new_id();
        next_id = next_id + 16'd1;
        return next_id;
    endfunction

    // case records
    function automatic int record_base(input int file_base, input int index);
        return file_base + 1 + RECORD_WORDS * index;
    endfunction

    function automatic int record_count(input int file_base);
        return int'(case_words[file_base]);
    endfunction

    // sample port driver
    function automatic logic [11:0] noise_sample();
        return 12'(random_range(-noise_amplitude, noise_amplitude));
    endfunction

    task automatic adc_process();
        logic [23:0] word;
        logic        window_bit;
        int          tag;
        forever begin
            @(posedge clk_adc);
            if (rst_adc_n === 1'b1) begin
                adc_edges++;
            end else begin
                adc_edges = 0;
            end

            // start a requested window after enough low words, or at one edge after rst_adc_n (a negative gap)
            if (!window_active && window_queue.size() > 0
                && (window_queue[0].gap >= 0 ? low_words >= window_queue[0].gap : adc_edges == -window_queue[0].gap)) begin
                window_now = window_queue.pop_front();
                window_active = 1'b1;
                window_index = 0;
                tag = window_now.tag;
                window_coarse[tag] = (adc_edges >= 3) ? 2 * (adc_edges - 3) : -1;
                window_pin_cycle[tag] = core_cycle;
                window_pin_time[tag] = $realtime;
                window_launched[tag] = 1'b1;
                if (print_results) begin
                    $display("WINDOW tag %0d launched at cycle %0d, %0d words, coarse %0d",
                             tag, core_cycle, window_now.length, window_coarse[tag]);
                end
            end

            // next word
            if (window_active) begin
                if (window_now.source >= 0 && window_index < 512) begin
                    word = case_words[window_now.source + window_index][23:0];
                end else begin
                    word = {noise_sample(), noise_sample()};
                end
                window_bit = 1'b1;
                window_index++;
                low_words = 0;
                if (window_index >= window_now.length) begin
                    window_active = 1'b0;
                    window_finished[window_now.tag] = 1'b1;
                    window_end_cycle[window_now.tag] = core_cycle;
                end
            end else begin
                word = {noise_sample(), noise_sample()};
                window_bit = 1'b0;
                low_words++;
            end

            // launch 1.0 to 7.2 ns after the edge
            #(random_range(1000, 7200) / 1000.0);
            adc_data = word;
            adc_window = window_bit;
        end
    endtask

    task automatic launch_window(input int source, input int length, input int tag, input int gap);
        window_t request;
        request.source = source;
        request.length = length;
        request.tag = tag;
        request.gap = gap;
        window_queue.push_back(request);
    endtask

    task automatic wait_window_launched(input int tag);
        wait (window_launched[tag]);
    endtask

    task automatic wait_window_finished(input int tag);
        wait (window_finished[tag]);
    endtask

    task automatic wait_windows_idle();
        wait (window_queue.size() == 0 && !window_active);
    endtask

    // framer descriptor driver
    task automatic framer_process();
        forever begin
            @(posedge clk_core);
            #(framer_delay_ns);
            if (offer_busy && offer_taken) begin
                offer_busy = 1'b0;
                offer_taken = 1'b0;
                desc_valid = 1'b0;
                desc_window_start = 10'(random_word());
                desc_code = 2'(random_word());
                desc_burst_id = 16'(random_word());
            end
            if (!offer_busy && offer_queue.size() > 0) begin
                offer_now = offer_queue.pop_front();
                offer_busy = 1'b1;
                desc_valid = 1'b1;
                desc_window_start = offer_now.window_start;
                desc_code = offer_now.code;
                desc_burst_id = offer_now.id;
            end
        end
    endtask

    // offer a descriptor; the number identifies it later
    task automatic offer(input int kind, input int record, input logic [15:0] id, input logic [9:0] window_start,
                         input logic [1:0] code, input int tag, input bit timed, output int number);
        offer_t item;
        number = offers_made;
        offers_made++;
        accepted_flag[number] = 1'b0;
        item.number = number;
        item.id = id;
        item.window_start = window_start;
        item.code = code;
        item.kind = kind;
        item.record = record;
        item.tag = tag;
        item.timed = timed;
        offer_queue.push_back(item);
    endtask

    task automatic wait_accepted(input int number);
        wait (accepted_flag[number]);
    endtask

    task automatic wait_offers_idle();
        wait (offer_queue.size() == 0 && !offer_busy);
    endtask

    // result-port ready driver
    task automatic ready_process();
        forever begin
            @(posedge clk_core);
            #(framer_delay_ns);
            case (ready_mode)
                READY_LOW: res_ready = 1'b0;
                READY_HIGH: res_ready = 1'b1;
                READY_TOGGLE: res_ready = !res_ready;
                default: res_ready = random_word() % 3 != 0;
            endcase
        end
    endtask

    // expected result of an entry for one kind
    function automatic logic [95:0] expected_result(input expect_t entry, input int kind);
        logic [15:0] quality;
        logic [63:0] time_value;
        logic [47:0] coarse;
        logic [9:0]  peak;
        logic [31:0] fraction;
        coarse = 48'(window_coarse[entry.tag >= 0 ? entry.tag : 0]);
        time_value = 64'h0;
        case (kind)
            KIND_CASE: begin
                quality = case_words[entry.record + 2][15:0];
                peak = case_words[entry.record + 3][9:0];
                fraction = case_words[entry.record + 4];
                if (quality[15] || quality[12]) begin
                    time_value = 64'h0;
                end else if (quality[14]) begin
                    time_value = {coarse, 16'h0000};
                end else begin
                    time_value = {48'(coarse + 48'(peak)), 16'h0000} + {{32{fraction[31]}}, fraction};
                end
            end
            KIND_NO_WINDOW: quality = 16'h8000;
            KIND_WINDOW_ERROR: begin
                quality = 16'h4000;
                time_value = {coarse, 16'h0000};
            end
            default: quality = 16'h1000;
        endcase
        return {entry.id, time_value, quality};
    endfunction

    function automatic string kind_name(input int kind);
        case (kind)
            KIND_CASE: return "estimate";
            KIND_NO_WINDOW: return "no window";
            KIND_WINDOW_ERROR: return "window error";
            KIND_ABORTED: return "aborted";
            default: return "none";
        endcase
    endfunction

    function automatic bit needs_coarse(input expect_t entry, input int kind);
        if (kind == KIND_WINDOW_ERROR) begin
            return 1'b1;
        end
        if (kind == KIND_CASE) begin
            return !(case_words[entry.record + 2][15] || case_words[entry.record + 2][12]);
        end
        return 1'b0;
    endfunction

    // compare one transferred result
    task automatic check_result(input logic [95:0] seen);
        expect_t     entry;
        int          kinds [$];
        bit          matched;
        logic [95:0] wanted;
        string       verdict;
        results_seen++;
        result_cycles.push_back(core_cycle + 1);
        if (id_seen.exists(seen[95:80])) begin
            miss($sformatf("burst ID %h delivered a second time", seen[95:80]));
        end
        id_seen[seen[95:80]] = 1'b1;
        if (expect_queue.size() == 0) begin
            miss($sformatf("result %h with no accepted descriptor outstanding", seen));
            return;
        end
        entry = expect_queue.pop_front();

        // kinds allowed
        if (entry.abort_cycle >= 0 && present_cycle > entry.abort_cycle + CORE_GRACE) begin
            kinds.push_back(KIND_ABORTED);
        end else begin
            kinds.push_back(entry.kind);
            if (entry.other_kind >= 0) begin
                kinds.push_back(entry.other_kind);
            end
            if (entry.abort_cycle >= 0) begin
                kinds.push_back(KIND_ABORTED);
            end
        end

        matched = 1'b0;
        wanted = expected_result(entry, kinds[0]);
        foreach (kinds[i]) begin
            if (needs_coarse(entry, kinds[i]) && (entry.tag < 0 || !window_launched[entry.tag] || window_coarse[entry.tag] < 0)) begin
                continue;
            end
            if (!matched && expected_result(entry, kinds[i]) === seen) begin
                matched = 1'b1;
                wanted = seen;
                kinds[0] = kinds[i];
            end
        end
        delivered_kind[seen[95:80]] = matched ? kinds[0] : -1;
        verdict = matched ? "ok" : "MISMATCH";
        if (print_results || !matched) begin
            $display("RESULT %0d id %h time %h qual %h at cycle %0d: %s (model %s, time %h qual %h)",
                     results_seen, seen[95:80], seen[79:16], seen[15:0], core_cycle + 1, verdict,
                     kind_name(kinds[0]), wanted[79:16], wanted[15:0]);
        end
        if (!matched && kinds.size() > 1) begin
            $display("RESULT %0d id %h also allowed: %s", results_seen, seen[95:80], kind_name(kinds[1]));
        end
        if (!matched) begin
            miss($sformatf("result id %h: expected %h (%s), seen %h", entry.id, wanted, kind_name(kinds[0]), seen));
        end
        if (entry.abort_cycle < 0 && entry.earliest_cycle > 0 && present_cycle < entry.earliest_cycle) begin
            miss($sformatf("result id %h presented at cycle %0d, before its window timeout at cycle %0d",
                           entry.id, present_cycle, entry.earliest_cycle));
        end
        if (entry.abort_cycle < 0 && entry.latest_cycle > 0 && present_cycle > entry.latest_cycle
            && present_cycle > previous_transfer_cycle + 64) begin
            miss($sformatf("result id %h presented at cycle %0d, later than cycle %0d",
                           entry.id, present_cycle, entry.latest_cycle));
        end
        previous_transfer_cycle = core_cycle + 1;
    endtask

    // record an accepted descriptor
    task automatic accept_offer();
        expect_t entry;
        longint  accept_cycle;
        accept_cycle = core_cycle + 1;
        entry.number = offer_now.number;
        entry.id = offer_now.id;
        entry.window_start = offer_now.window_start;
        entry.kind = offer_now.kind;
        entry.other_kind = -1;
        entry.record = offer_now.record;
        entry.tag = offer_now.tag;
        entry.accept_cycle = accept_cycle;
        entry.earliest_cycle = offer_now.timed ? accept_cycle + timeout_value : 0;
        entry.latest_cycle = 0;
        entry.abort_cycle = -1;

        // window-error rule against the latched PREFIX
        if (entry.kind == KIND_CASE || entry.kind == KIND_WINDOW_ERROR) begin
            if (int'(offer_now.window_start) + 255 > prefix_value) begin
                entry.kind = KIND_WINDOW_ERROR;
            end else if (entry.kind == KIND_WINDOW_ERROR || case_words[entry.record + 2][14]) begin
                miss($sformatf("bench: descriptor %h set up for a window error but PREFIX is %0d", entry.id, prefix_value));
            end
        end

        // acceptance around an ADC reset
        if (rst_adc_n !== 1'b1 || adc_reset_cycle >= accept_cycle - CORE_GRACE) begin
            if (accept_cycle > adc_reset_cycle + CORE_GRACE) begin
                miss($sformatf("descriptor %h accepted while rst_adc_n is asserted", entry.id));
            end
            entry.abort_cycle = adc_reset_cycle;
        end else begin
            foreach (expect_queue[i]) begin
                if (expect_queue[i].abort_cycle >= 0) begin
                    miss($sformatf("descriptor %h accepted before the aborted descriptor %h completed",
                                   entry.id, expect_queue[i].id));
                    break;
                end
            end
        end

        // acceptance while disabled or in core reset
        if (enable_off_cycle >= 0 && accept_cycle > enable_off_cycle) begin
            miss($sformatf("descriptor %h accepted while CTRL.enable is 0", entry.id));
        end
        if (core_low_cycles > CORE_GRACE) begin
            miss($sformatf("descriptor %h accepted while rst_core_n is asserted", entry.id));
        end

        expect_queue.push_back(entry);
        accept_cycle_of[entry.number] = accept_cycle;
        accepted_flag[entry.number] = 1'b1;
        offers_accepted++;
        if (print_results) begin
            $display("DESC id %h window start %0d code %0d accepted at cycle %0d, outcome %s",
                     entry.id, offer_now.window_start, offer_now.code, accept_cycle, kind_name(entry.kind));
        end
    endtask

    // find an outstanding entry by offer number
    function automatic int expect_index(input int number);
        foreach (expect_queue[i]) begin
            if (expect_queue[i].number == number) begin
                return i;
            end
        end
        return -1;
    endfunction

    task automatic set_expectation(input int number, input int kind, input int other_kind);
        int index;
        index = expect_index(number);
        if (index < 0) begin
            miss($sformatf("bench: offer %0d has no outstanding expectation", number));
        end else begin
            expect_queue[index].kind = kind;
            expect_queue[index].other_kind = other_kind;
        end
    endtask

    task automatic set_latest(input int number, input longint cycle);
        int index;
        index = expect_index(number);
        if (index >= 0) begin
            expect_queue[index].latest_cycle = cycle;
        end
    endtask

    function automatic int aborts_outstanding();
        int count;
        count = 0;
        foreach (expect_queue[i]) begin
            if (expect_queue[i].abort_cycle >= 0) begin
                count++;
            end
        end
        return count;
    endfunction

    // reset edges
    always @(negedge rst_core_n) begin
        core_reset_cycle = core_cycle;
        core_queue_cleared = 1'b0;
    end

    always @(posedge rst_core_n) begin
        core_release_cycle = core_cycle;
    end

    always @(negedge rst_adc_n) begin
        adc_reset_cycle = core_cycle;
        adc_edges = 0;
        foreach (expect_queue[i]) begin
            if (!(i == 0 && res_valid === 1'b1)) begin
                expect_queue[i].abort_cycle = core_cycle;
            end
        end
    end

    always @(negedge rst_cfg_n) begin
        cfg_resets++;
        cfg_reset_cycle = cfg_cycle;
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_arvalid = 1'b0;
        s_axi_bready = 1'b0;
        s_axi_rready = 1'b0;
        prefix_value = 256;
        timeout_value = 65535;
        enable_value = 1'b0;
        irq_enable_value = 3'b000;
        discards_expected = 0;
        if (enable_off_cycle < 0) begin
            enable_off_cycle = core_cycle + 2 * CFG_GRACE + 2;
        end
    end

    // framer port monitor, sampled between edges
    always @(negedge clk_core) begin
        bit core_quiet;
        bit transfer;
        core_quiet = started && rst_core_n === 1'b1 && core_cycle > core_release_cycle + CORE_GRACE;
        core_low_cycles = rst_core_n === 1'b1 ? 0 : core_low_cycles + 1;
        adc_low_cycles = rst_adc_n === 1'b1 ? 0 : adc_low_cycles + 1;

        // core reset loses accepted descriptors
        if (core_low_cycles >= CORE_GRACE && !core_queue_cleared) begin
            if (expect_queue.size() > 0) begin
                $display("CORE RESET cycle %0d: %0d accepted descriptors lost", core_cycle, expect_queue.size());
            end
            expect_queue.delete();
            core_queue_cleared = 1'b1;
        end

        // unknown outputs
        if (core_quiet) begin
            if ($isunknown(desc_ready) || $isunknown(res_valid)) begin
                miss($sformatf("framer output unknown: desc_ready %b res_valid %b", desc_ready, res_valid));
            end else if (res_valid && $isunknown(res_data)) begin
                miss($sformatf("res_data unknown while res_valid: %h", res_data));
            end
        end

        // outputs held low in core reset
        if (started && core_low_cycles > CORE_GRACE) begin
            if (desc_ready !== 1'b0 || res_valid !== 1'b0) begin
                miss($sformatf("desc_ready %b res_valid %b while rst_core_n is asserted", desc_ready, res_valid));
            end
        end

        // desc_ready rules
        if (started && desc_ready === 1'b1) begin
            if (last_desc_ready === 1'b1) begin
                miss("desc_ready high in two consecutive cycles");
            end
            if (adc_low_cycles > CORE_GRACE) begin
                miss("desc_ready high while rst_adc_n is asserted");
            end
            if (core_cycle > adc_reset_cycle + CORE_GRACE && aborts_outstanding() > 0) begin
                miss("desc_ready high before every aborted descriptor completed");
            end
            if (core_quiet && expect_queue.size() >= 4) begin
                miss("desc_ready high with all four slots in use");
            end
            if (enable_off_cycle >= 0 && core_cycle > enable_off_cycle) begin
                miss("desc_ready high while CTRL.enable is 0");
            end
        end
        last_desc_ready = desc_ready;

        // result held until taken
        if (core_quiet && last_res_valid === 1'b1 && last_res_ready !== 1'b1) begin
            assert (res_valid === 1'b1 && res_data === last_res_data)
            else miss($sformatf("result not held until taken: was %h, now valid %b data %h", last_res_data, res_valid, res_data));
        end

        // presentation start
        if (res_valid === 1'b1 && (last_res_valid !== 1'b1 || last_transfer)) begin
            present_cycle = core_cycle;
        end

        // result transfer
        // Nothing is judged before the first reset has acted: a netlist that starts from random
        // state may show res_valid for the cycles that the reset synchronizer takes.
        transfer = started && res_valid === 1'b1 && res_ready === 1'b1;
        if (transfer) begin
            if (core_low_cycles > CORE_GRACE) begin
                miss("result transferred while rst_core_n is asserted");
            end else begin
                check_result(res_data);
            end
        end
        last_transfer = transfer;
        last_res_valid = res_valid;
        last_res_ready = res_ready;
        last_res_data = res_data;

        // descriptor transfer
        if (desc_valid === 1'b1 && desc_ready === 1'b1 && offer_busy && !offer_taken) begin
            accept_offer();
            offer_taken = 1'b1;
        end
    end

    // AXI monitor, sampled between edges
    always @(negedge clk_cfg) begin
        bit cfg_quiet;
        cfg_quiet = started && rst_cfg_n === 1'b1 && cfg_resets == last_cfg_resets;
        cfg_low_cycles = rst_cfg_n === 1'b1 ? 0 : cfg_low_cycles + 1;
        if (started && cfg_low_cycles > CFG_GRACE) begin
            if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_bvalid !== 1'b0
                || s_axi_arready !== 1'b0 || s_axi_rvalid !== 1'b0) begin
                miss($sformatf("AXI outputs while rst_cfg_n is asserted (%0d clk_cfg cycles): awready %b wready %b bvalid %b arready %b rvalid %b",
                               cfg_low_cycles, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid));
            end
        end
        if (cfg_quiet) begin
            if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, irq})) begin
                miss("an AXI ready or valid, or irq, is unknown");
            end
            if (last_bvalid === 1'b1 && last_bready !== 1'b1 && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== last_bresp)) begin
                miss("write response not held until taken");
            end
            if (last_rvalid === 1'b1 && last_rready !== 1'b1
                && (s_axi_rvalid !== 1'b1 || s_axi_rdata !== last_rdata || s_axi_rresp !== last_rresp)) begin
                miss("read data not held until taken");
            end
        end
        last_cfg_resets = cfg_resets;
        last_bvalid = s_axi_bvalid;
        last_bready = s_axi_bready;
        last_bresp = s_axi_bresp;
        last_rvalid = s_axi_rvalid;
        last_rready = s_axi_rready;
        last_rdata = s_axi_rdata;
        last_rresp = s_axi_rresp;
    end

    // AXI master
    task automatic axi_acquire();
        while (axi_lock) begin
            @(posedge clk_cfg);
        end
        axi_lock = 1'b1;
    endtask

    task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             output logic [1:0] response, output bit done);
        int  order;
        int  ready_delay;
        int  cycles;
        int  resets_at_start;
        bit  address_taken;
        bit  data_taken;
        bit  address_fire;
        bit  data_fire;
        bit  response_fire;
        if (!axi_shared) begin
            axi_acquire();
        end
        if (rst_cfg_n !== 1'b1) begin
            wait (rst_cfg_n === 1'b1);
        end
        resets_at_start = cfg_resets;
        order = random_range(0, 2);
        ready_delay = random_range(0, 5);
        ready_delay = ready_delay > 2 ? 0 : ready_delay;
        address_taken = 1'b0;
        data_taken = 1'b0;
        response = 2'bxx;
        done = 1'b0;
        cycles = 0;

        // address and data, together or in either order
        @(posedge clk_cfg);
        #(axi_delay_ns);
        if (cfg_resets != resets_at_start) begin
            axi_lock = axi_shared;
            return;
        end
        if (order != 2) begin
            s_axi_awaddr = address;
            s_axi_awvalid = 1'b1;
        end
        if (order != 1) begin
            s_axi_wdata = data;
            s_axi_wstrb = strobe;
            s_axi_wvalid = 1'b1;
        end
        s_axi_bready = ready_delay == 0;

        while (!done) begin
            @(negedge clk_cfg);
            if (cfg_resets != resets_at_start) begin
                break;
            end
            address_fire = s_axi_awvalid && s_axi_awready === 1'b1;
            data_fire = s_axi_wvalid && s_axi_wready === 1'b1;
            response_fire = s_axi_bready && s_axi_bvalid === 1'b1;
            if (s_axi_bvalid === 1'b1 && !(address_taken && data_taken)) begin
                miss($sformatf("write response to %h before its address and data were taken", address));
            end
            if (response_fire) begin
                response = s_axi_bresp;
                write_response_time = $realtime;
            end
            @(posedge clk_cfg);
            #(axi_delay_ns);
            if (cfg_resets != resets_at_start) begin
                break;
            end
            if (address_fire) begin
                address_taken = 1'b1;
                s_axi_awvalid = 1'b0;
                s_axi_awaddr = 12'(random_word());
            end
            if (data_fire) begin
                data_taken = 1'b1;
                s_axi_wvalid = 1'b0;
                s_axi_wdata = random_word();
            end
            if (order == 1 && address_taken && !data_taken && !s_axi_wvalid) begin
                s_axi_wdata = data;
                s_axi_wstrb = strobe;
                s_axi_wvalid = 1'b1;
            end
            if (order == 2 && data_taken && !address_taken && !s_axi_awvalid) begin
                s_axi_awaddr = address;
                s_axi_awvalid = 1'b1;
            end
            if (response_fire) begin
                s_axi_bready = 1'b0;
                done = 1'b1;
            end else if (s_axi_bvalid === 1'b1 || ready_delay == 0) begin
                if (ready_delay > 0) begin
                    ready_delay--;
                end
                s_axi_bready = ready_delay == 0;
            end
            cycles++;
            if (cycles > 200) begin
                miss($sformatf("AXI write to %h got no response", address));
                break;
            end
        end
        if (!done) begin
            s_axi_awvalid = 1'b0;
            s_axi_wvalid = 1'b0;
            s_axi_bready = 1'b0;
        end
        axi_lock = axi_shared;
    endtask

    task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                            output bit done);
        int  ready_delay;
        int  cycles;
        int  resets_at_start;
        bit  address_taken;
        bit  address_fire;
        bit  data_fire;
        if (!axi_shared) begin
            axi_acquire();
        end
        if (rst_cfg_n !== 1'b1) begin
            wait (rst_cfg_n === 1'b1);
        end
        resets_at_start = cfg_resets;
        ready_delay = random_range(0, 5);
        ready_delay = ready_delay > 2 ? 0 : ready_delay;
        address_taken = 1'b0;
        data = 32'hxxxx_xxxx;
        response = 2'bxx;
        done = 1'b0;
        cycles = 0;

        @(posedge clk_cfg);
        #(axi_delay_ns);
        if (cfg_resets != resets_at_start) begin
            axi_lock = axi_shared;
            return;
        end
        s_axi_araddr = address;
        s_axi_arvalid = 1'b1;
        s_axi_rready = ready_delay == 0;

        while (!done) begin
            @(negedge clk_cfg);
            if (cfg_resets != resets_at_start) begin
                break;
            end
            address_fire = s_axi_arvalid && s_axi_arready === 1'b1;
            data_fire = s_axi_rready && s_axi_rvalid === 1'b1;
            if (s_axi_rvalid === 1'b1 && !address_taken) begin
                miss($sformatf("read data for %h before its address was taken", address));
            end
            if (data_fire) begin
                data = s_axi_rdata;
                response = s_axi_rresp;
            end
            @(posedge clk_cfg);
            #(axi_delay_ns);
            if (cfg_resets != resets_at_start) begin
                break;
            end
            if (address_fire) begin
                address_taken = 1'b1;
                s_axi_arvalid = 1'b0;
                s_axi_araddr = 12'(random_word());
            end
            if (data_fire) begin
                s_axi_rready = 1'b0;
                done = 1'b1;
            end else if (s_axi_rvalid === 1'b1 || ready_delay == 0) begin
                if (ready_delay > 0) begin
                    ready_delay--;
                end
                s_axi_rready = ready_delay == 0;
            end
            cycles++;
            if (cycles > 200) begin
                miss($sformatf("AXI read of %h got no data", address));
                break;
            end
        end
        if (!done) begin
            s_axi_arvalid = 1'b0;
            s_axi_rready = 1'b0;
        end
        axi_lock = axi_shared;
    endtask

    // register access
    task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
        logic [1:0] response;
        bit         done;
        axi_write(address, data, 4'hF, response, done);
        if (!done || response !== RESP_OKAY) begin
            miss($sformatf("register write %h = %h: done %b response %b", address, data, done, response));
        end
    endtask

    task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
        logic [1:0] response;
        bit         done;
        axi_read(address, data, response, done);
        if (!done || response !== RESP_OKAY) begin
            miss($sformatf("register read %h: done %b response %b", address, done, response));
        end
        if ($isunknown(data)) begin
            miss($sformatf("register read %h returned unknown bits %h", address, data));
        end
    endtask

    task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                              input string what);
        logic [31:0] data;
        reg_read(address, data);
        if ((data & mask) !== (expected & mask)) begin
            miss($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, expected, mask));
        end
    endtask

    // register settings the core latches
    task automatic set_prefix(input int value);
        wait_offers_idle();
        reg_write(REG_PREFIX, value);
        prefix_value = value;
    endtask

    task automatic set_timeout(input int value);
        wait_offers_idle();
        reg_write(REG_WINDOW_TIMEOUT, value);
        timeout_value = value;
    endtask

    task automatic set_enable(input bit value);
        if (value) begin
            enable_off_cycle = -1;
        end
        reg_write(REG_CTRL, {31'h0, value});
        enable_value = value;
        if (!value) begin
            enable_off_cycle = core_cycle + CORE_GRACE;
        end
    endtask

    task automatic set_irq_enable(input logic [2:0] value);
        reg_write(REG_IRQ_ENABLE, {29'h0, value});
        irq_enable_value = value;
    endtask

    // table access with an expected outcome
    task automatic table_write(input logic [11:0] address, input logic [31:0] data, input int expect_kind,
                               output logic [1:0] response);
        bit done;
        axi_write(address, data, 4'(random_range(1, 15)), response, done);
        if (!done) begin
            miss($sformatf("table write %h got no response", address));
        end else if (expect_kind == EXPECT_OKAY && response !== RESP_OKAY) begin
            miss($sformatf("table write %h: response %b, expected OKAY", address, response));
        end else if (expect_kind == EXPECT_SLVERR && response !== RESP_SLVERR) begin
            miss($sformatf("table write %h: response %b, expected SLVERR", address, response));
        end else if (response !== RESP_OKAY && response !== RESP_SLVERR) begin
            miss($sformatf("table write %h: response %b", address, response));
        end
    endtask

    task automatic table_read(input logic [11:0] address, input int expect_kind, output logic [31:0] data,
                              output logic [1:0] response);
        bit done;
        axi_read(address, data, response, done);
        if (!done) begin
            miss($sformatf("table read %h got no data", address));
        end else if (expect_kind == EXPECT_OKAY && response !== RESP_OKAY) begin
            miss($sformatf("table read %h: response %b, expected OKAY", address, response));
        end else if (expect_kind == EXPECT_SLVERR && response !== RESP_SLVERR) begin
            miss($sformatf("table read %h: response %b, expected SLVERR", address, response));
        end else if (response === RESP_SLVERR && data !== 32'h0) begin
            miss($sformatf("table read %h with SLVERR returned %h, not zero", address, data));
        end else if (response !== RESP_OKAY && response !== RESP_SLVERR) begin
            miss($sformatf("table read %h: response %b", address, response));
        end
    endtask

    // table loads and checks
    task automatic load_tables();
        logic [1:0] response;
        $display("TABLES loading 256 code words and 512 twiddle words at cycle %0d", core_cycle);
        for (int i = 0; i < 256; i++) begin
            table_write(CODE_TABLE + 12'(4 * i), code_image[i], EXPECT_OKAY, response);
        end
        for (int i = 0; i < 512; i++) begin
            table_write(TWIDDLE_TABLE + 12'(4 * i), twiddle_image[i], EXPECT_OKAY, response);
        end
    endtask

    task automatic check_code_table(input string what);
        logic [31:0] data;
        logic [1:0]  response;
        int          wrong;
        wrong = 0;
        for (int i = 0; i < 256; i++) begin
            table_read(CODE_TABLE + 12'(4 * i), EXPECT_OKAY, data, response);
            if (data !== code_image[i]) begin
                wrong++;
                if (wrong <= 4) begin
                    miss($sformatf("%s: code word %0d reads %h, expected %h", what, i, data, code_image[i]));
                end
            end
        end
        $display("TABLES code table read back (%s): %0d of 256 words wrong", what, wrong);
    endtask

    task automatic check_twiddle_copy(input bit copy);
        logic [31:0] data;
        logic [1:0]  response;
        int          wrong;
        wrong = 0;
        reg_write(REG_CTRL, {23'h0, copy, 8'h00});
        for (int i = 0; i < 512; i++) begin
            table_read(TWIDDLE_TABLE + 12'(4 * i), EXPECT_OKAY, data, response);
            if (data !== twiddle_image[i]) begin
                wrong++;
                if (wrong <= 4) begin
                    miss($sformatf("twiddle copy %0d word %0d reads %h, expected %h", copy, i, data, twiddle_image[i]));
                end
            end
        end
        reg_write(REG_CTRL, 32'h0);
        $display("TABLES twiddle copy %0d read back: %0d of 512 words wrong", copy, wrong);
    endtask

    // bursts from case records
    task automatic burst_record(input int record, input logic [15:0] id, output int number, output int tag);
        logic [31:0] descriptor;
        descriptor = case_words[record];
        tag = new_tag();
        offer(KIND_CASE, record, id, descriptor[9:0], descriptor[13:12], tag, 1'b0, number);
        wait_accepted(number);
        repeat (random_range(40, 80)) @(posedge clk_core);
        launch_window(record + 8, 512, tag, 1);
        wait_window_launched(tag);
    endtask

    // a descriptor that takes a noise window and ends with the window-error flag
    task automatic burst_probe(output int number, output int tag);
        logic [9:0] start;
        start = 10'(random_range(prefix_value - 254 > 0 ? prefix_value - 254 : 0, 1023));
        if (int'(start) + 255 <= prefix_value) begin
            miss("bench: a window-error probe needs PREFIX below 1278");
        end
        tag = new_tag();
        offer(KIND_WINDOW_ERROR, 0, new_id(), start, 2'(random_word()), tag, 1'b0, number);
        wait_accepted(number);
        repeat (random_range(40, 80)) @(posedge clk_core);
        launch_window(-1, 512, tag, 1);
        wait_window_launched(tag);
    endtask

    // wait for every outstanding result
    task automatic drain(input string what);
        wait_offers_idle();
        wait (expect_queue.size() == 0);
        repeat (4) @(posedge clk_core);
        $display("DRAINED %s at cycle %0d, %0d results so far", what, core_cycle, results_seen);
    endtask

    // resets
    task automatic assert_resets(input bit core, input bit cfg, input bit adc);
        // keep the sample-port reset away from a clk_adc rising edge, so that the timebase start is exact
        if (adc && adc_clock_running && ($realtime - adc_last_rise < 0.3 || $realtime - adc_last_rise > 15.7)) begin
            #(0.6);
        end
        if (core) rst_core_n = 1'b0;
        if (cfg) rst_cfg_n = 1'b0;
        if (adc) rst_adc_n = 1'b0;
    endtask

    task automatic release_adc_reset(input real phase_ns);
        if (adc_clock_running) begin
            @(posedge clk_adc);
            #(phase_ns);
        end
        rst_adc_n = 1'b1;
    endtask

    task automatic release_resets(input bit core, input bit cfg, input bit adc);
        if (adc) begin
            release_adc_reset(random_range(500, 15500) / 1000.0);
        end
        if (core) rst_core_n = 1'b1;
        if (cfg) rst_cfg_n = 1'b1;
    endtask

    task automatic pulse_resets(input bit core, input bit cfg, input bit adc, input real length_ns);
        assert_resets(core, cfg, adc);
        #(length_ns);
        if (adc && adc_clock_running && ($realtime - adc_last_rise < 0.3 || $realtime - adc_last_rise > 15.7)) begin
            #(0.6);
        end
        if (core) rst_core_n = 1'b1;
        if (cfg) rst_cfg_n = 1'b1;
        if (adc) rst_adc_n = 1'b1;
    endtask

    // power-on
    task automatic start_block(input bit load);
        logic [31:0] id_word;
        rst_core_n = 1'b0;
        rst_cfg_n = 1'b0;
        rst_adc_n = 1'b0;
        #(300.0);
        @(posedge clk_core);
        #(random_range(1000, 5000) / 1000.0);
        rst_core_n = 1'b1;
        rst_cfg_n = 1'b1;
        release_adc_reset(random_range(500, 15500) / 1000.0);
        repeat (CORE_GRACE + 2) @(posedge clk_core);
        started = 1'b1;
        repeat (4) @(posedge clk_cfg);

        // identity
        reg_read(REG_ID, id_word);
        lags = int'(id_word[7:0]);
        $display("ID %h, LAGS %0d", id_word, lags);
        if (id_word[31:16] !== 16'h5444 || id_word[15:8] !== 8'h00 || lags < 16 || lags > 48 || lags % 8 != 0) begin
            miss($sformatf("ID register reads %h", id_word));
        end
        if (load) begin
            load_tables();
        end
    endtask

    // case files
    task automatic read_tables();
        code_image[0] = 32'hDEAD_BEEF;
        twiddle_image[0] = 32'hDEAD_BEEF;
        $readmemh("tests/cases/code_table.hex", code_image);
        $readmemh("tests/cases/twiddle.hex", twiddle_image);
        if (code_image[0] === 32'hDEAD_BEEF || twiddle_image[0] === 32'hDEAD_BEEF) begin
            miss("table files missing");
        end
    endtask

    task automatic read_cases(input string name, input int base);
        case_words[base] = 32'hDEAD_BEEF;
        case (name)
            "workload": $readmemh("tests/cases/workload.hex", case_words, base);
            "prefix": $readmemh("tests/cases/prefix.hex", case_words, base);
            "unwrap": $readmemh("tests/cases/unwrap.hex", case_words, base);
            "tone": $readmemh("tests/cases/tone.hex", case_words, base);
            "lanes": $readmemh("tests/cases/lanes.hex", case_words, base);
            default: $readmemh("tests/cases/extremes.hex", case_words, base);
        endcase
        if (case_words[base] === 32'hDEAD_BEEF || case_words[base] > 15) begin
            miss($sformatf("case file %s missing or malformed", name));
            case_words[base] = 0;
        end
        $display("CASES %s: %0d frames", name, case_words[base]);
    endtask

    // watchdog
    task automatic watchdog_process();
        forever begin
            #(10000.0);
            if ($realtime > watchdog_ns) begin
                $display("BENCH FAIL watchdog: time-out at %0.3f ns, %0d results, %0d outstanding, %0d misses",
                         $realtime, results_seen, expect_queue.size(), misses);
                $finish;
            end
        end
    endtask

    task automatic start_agents();
        for (int i = 0; i < MAX_TAGS; i++) begin
            window_coarse[i] = -1;
            window_pin_cycle[i] = 0;
            window_pin_time[i] = 0.0;
            window_end_cycle[i] = 0;
            window_launched[i] = 1'b0;
            window_finished[i] = 1'b0;
            accept_cycle_of[i] = 0;
            accepted_flag[i] = 1'b0;
        end
        next_id = 16'(16'h1000 + 16'(seed) * 16'h0400);
        fork
            adc_process();
            framer_process();
            ready_process();
            watchdog_process();
        join_none
    endtask

    // verdict
    task automatic finish_run();
        drain("run");
        $display("SUMMARY test %s: %0d results checked, %0d descriptors accepted, %0d misses",
                 test_name, results_seen, offers_accepted, misses);
        if (misses == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d misses, the first: %s", misses, first_miss);
        end
        $finish;
    endtask
