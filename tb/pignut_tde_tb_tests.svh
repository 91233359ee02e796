// PIGNUT-TDE testbench runs

    // status fields
    localparam logic [31:0] STATUS_OPEN = 32'h01;
    localparam logic [31:0] STATUS_BUSY = 32'h02;
    localparam logic [31:0] STATUS_ARMED = 32'h04;
    localparam logic [31:0] STATUS_PENDING = 32'h08;
    localparam logic [31:0] STATUS_SLOTS = 32'h70;
    localparam logic [31:0] STATUS_FLUSH = 32'h80;

    bit software_running = 1'b0;
    logic [1:0] response_unused;
    int software_services = 0;

    task automatic wait_cycles(input int count);
        repeat (count) @(posedge clk_core);
    endtask

    task automatic wait_until_cycle(input longint cycle);
        while (core_cycle < cycle) begin
            @(posedge clk_core);
        end
    endtask

    // poll STATUS until the tables open
    task automatic wait_tables_open(input string what);
        logic [31:0] status;
        for (int i = 0; i < 40; i++) begin
            reg_read(REG_STATUS, status);
            if (status[0] === 1'b1) begin
                return;
            end
        end
        miss($sformatf("%s: STATUS %h, tables never opened", what, status));
    endtask

    // spec formula for one twiddle word
    function automatic logic [31:0] twiddle_formula(input int index);
        real angle;
        real c;
        real s;
        int  ci;
        int  si;
        angle = 2.0 * 3.14159265358979323846 * index / 1024.0;
        c = 32767.0 * $cos(angle);
        s = 32767.0 * $sin(angle);
        ci = c >= 0.0 ? int'($floor(c + 0.5)) : -int'($floor(-c + 0.5));
        si = s >= 0.0 ? int'($floor(s + 0.5)) : -int'($floor(-s + 0.5));
        return {16'(si), 16'(ci)};
    endfunction

    // a descriptor whose window is cut short
    task automatic burst_short(output int number, output int tag);
        tag = new_tag();
        offer(KIND_ABORTED, 0, new_id(), 10'(random_word()), 2'(random_word()), tag, 1'b0, number);
        wait_accepted(number);
        wait_cycles(random_range(40, 80));
        launch_window(-1, random_range(20, 500), tag, 1);
        wait_window_launched(tag);
    endtask

    // a descriptor that never gets a window
    task automatic burst_missing(output int number);
        offer(KIND_NO_WINDOW, 0, new_id(), 10'h000, 2'(random_word()), -1, 1'b1, number);
        wait_accepted(number);
        set_latest(number, accept_cycle_of[number] + timeout_value + 64);
    endtask

    // every record of a case file, each with its own PREFIX
    task automatic run_records(input int base, input string name);
        int number;
        int tag;
        int record;
        for (int k = 0; k < record_count(base); k++) begin
            record = record_base(base, k);
            if (int'(case_words[record + 1][10:0]) != prefix_value) begin
                set_prefix(int'(case_words[record + 1][10:0]));
            end
            $display("FRAME %s %0d of %0d: id %h, window start %0d, PREFIX %0d", name, k + 1, record_count(base),
                     case_words[record][31:16], case_words[record][9:0], prefix_value);
            burst_record(record, case_words[record][31:16], number, tag);
        end
    endtask

    // interrupt service as software would run it
    task automatic irq_service();
        logic [31:0] status;
        while (software_running) begin
            @(posedge clk_cfg);
            if (irq === 1'b1) begin
                reg_read(REG_IRQ_STATUS, status);
                if ((status[2:0] & irq_enable_value) == 3'b000) begin
                    miss($sformatf("irq high with IRQ_STATUS %h and IRQ_ENABLE %b", status, irq_enable_value));
                end
                if (status[2:1] != 2'b00) begin
                    miss($sformatf("workload: IRQ_STATUS %h reports a discard or a flagged result", status));
                end
                reg_write(REG_IRQ_STATUS, status);
                reg_read(REG_STATUS, status);
                software_services++;
            end
        end
    endtask

    // sustained workload
    task automatic test_workload();
        int     number;
        int     tag;
        int     first;
        int     prefix;
        int     record;
        int     tags [$];
        longint total;
        int     back_to_back;
        read_tables();
        read_cases("workload", BASE_WORKLOAD);
        watchdog_ns = 3.0e6;
        start_block(1'b1);

        // one PREFIX that covers every frame
        prefix = 256;
        for (int k = 0; k < record_count(BASE_WORKLOAD); k++) begin
            record = record_base(BASE_WORKLOAD, k);
            if (int'(case_words[record + 1][10:0]) > prefix) begin
                prefix = int'(case_words[record + 1][10:0]);
            end
        end
        set_prefix(prefix);
        set_timeout(4000);
        set_irq_enable(3'b111);
        set_enable(1'b1);
        ready_mode = READY_HIGH;
        software_running = 1'b1;
        fork
            irq_service();
        join_none

        // frames back to back
        first = results_seen;
        for (int k = 0; k < record_count(BASE_WORKLOAD); k++) begin
            record = record_base(BASE_WORKLOAD, k);
            $display("FRAME workload %0d of %0d: id %h, window start %0d, code %0d", k + 1, record_count(BASE_WORKLOAD),
                     case_words[record][31:16], case_words[record][9:0], case_words[record][13:12]);
            burst_record(record, case_words[record][31:16], number, tag);
            tags.push_back(tag);
        end
        drain("workload");
        software_running = 1'b0;
        wait (!axi_lock);

        // throughput over the frames whose window was in before the previous result
        total = 0;
        back_to_back = 0;
        for (int k = first + 1; k < result_cycles.size(); k++) begin
            $display("INTERVAL result %0d to %0d: %0d cycles", k, k + 1, result_cycles[k] - result_cycles[k - 1]);
            if (window_end_cycle[tags[k - first]] + 600 < result_cycles[k - 1]) begin
                total += result_cycles[k] - result_cycles[k - 1];
                back_to_back++;
            end
        end
        if (back_to_back < 4) begin
            miss($sformatf("only %0d intervals were back to back", back_to_back));
        end else begin
            $display("FIGURE frame_cycles %0d", (total + back_to_back / 2) / back_to_back);
        end
        if (software_services == 0) begin
            miss("irq never rose for a delivered result");
        end
        reg_expect(REG_WINDOW_DISCARDS, 32'h0, 32'hFFFF_FFFF, "workload discards");
    endtask

    // four flagged results held behind a stalled result port
    task automatic pile_up_flagged(input string what);
        int number;
        int tag;
        $display("PILE %s: window error, window error, short window, missing window", what);
        burst_probe(number, tag);
        burst_probe(number, tag);
        burst_short(number, tag);
        burst_missing(number);
        wait_until_cycle(accept_cycle_of[number] + timeout_value + 40);
    endtask

    // result port: toggling, held high, random and stalled across many windows
    task automatic test_results();
        int number;
        int tag;
        int waiting;
        read_tables();
        read_cases("workload", BASE_WORKLOAD);
        watchdog_ns = 3.0e6;
        start_block(1'b1);
        set_timeout(2000);
        set_irq_enable(3'b111);
        set_enable(1'b1);

        // flagged results leave with res_ready toggling every cycle
        ready_mode = READY_LOW;
        pile_up_flagged("toggle");
        reg_expect(REG_STATUS, (4 << 4) | STATUS_PENDING, 32'hFF, "four results waiting");
        reg_expect(REG_IRQ_STATUS, 32'h0, 32'h7, "nothing delivered yet");
        if (irq !== 1'b0) begin
            miss("irq high before any event");
        end
        ready_mode = READY_TOGGLE;
        drain("toggling ready");
        repeat (4) @(posedge clk_cfg);
        reg_expect(REG_IRQ_STATUS, 32'h5, 32'h7, "results and flagged results delivered");
        if (irq !== 1'b1) begin
            miss("irq low with IRQ_STATUS set and enabled");
        end
        reg_write(REG_IRQ_STATUS, 32'h4);
        reg_expect(REG_IRQ_STATUS, 32'h1, 32'h7, "bit 2 cleared alone");
        reg_write(REG_IRQ_STATUS, 32'h1);
        reg_expect(REG_IRQ_STATUS, 32'h0, 32'h7, "all cleared");
        repeat (2) @(posedge clk_cfg);
        if (irq !== 1'b0) begin
            miss("irq still high after IRQ_STATUS was cleared");
        end

        // held high after a pile-up, so results leave back to back
        ready_mode = READY_LOW;
        pile_up_flagged("held");
        ready_mode = READY_HIGH;
        drain("held ready");

        // random ready
        ready_mode = READY_RANDOM;
        pile_up_flagged("random");
        drain("random ready");

        // stall across sixty windows
        reg_write(REG_WINDOW_DISCARDS, 32'h0);
        discards_expected = 0;
        reg_write(REG_IRQ_STATUS, 32'h7);
        ready_mode = READY_LOW;
        $display("STALL four slots filled, then sixty windows with no slot free");
        burst_record(record_base(BASE_WORKLOAD, 0), new_id(), number, tag);
        burst_record(record_base(BASE_WORKLOAD, 1), new_id(), number, tag);
        burst_probe(number, tag);
        burst_short(number, tag);
        wait_cycles(64);
        offer(KIND_NO_WINDOW, 0, new_id(), 10'h000, 2'(random_word()), -1, 1'b0, waiting);
        wait_cycles(random_range(40, 80));
        for (int w = 0; w < 60; w++) begin
            launch_window(-1, 512, new_tag(), 16);
            discards_expected++;
            if (w == 30) begin
                wait_windows_idle();
                reg_expect(REG_STATUS, (4 << 4) | STATUS_PENDING, STATUS_SLOTS | STATUS_PENDING | STATUS_ARMED,
                           "stalled with four slots");
                reg_expect(REG_WINDOW_DISCARDS, 31, 32'hFFFF_FFFF, "discards during the stall");
            end
        end
        wait_windows_idle();
        wait_cycles(64);
        if (accepted_flag[waiting]) begin
            miss("a descriptor was accepted with every slot in use");
        end
        reg_expect(REG_WINDOW_DISCARDS, discards_expected, 32'hFFFF_FFFF, "discards after the stall");
        reg_expect(REG_IRQ_STATUS, 32'h2, 32'h7, "window discarded");
        ready_mode = READY_HIGH;
        drain("stall");

        // correct pairing again, with ready toggling
        ready_mode = READY_TOGGLE;
        set_prefix(int'(case_words[record_base(BASE_WORKLOAD, 2) + 1][10:0]));
        burst_record(record_base(BASE_WORKLOAD, 2), new_id(), number, tag);
        drain("after stall");
        reg_expect(REG_WINDOW_DISCARDS, discards_expected, 32'hFFFF_FFFF, "discards at the end");
    endtask

    // wait for one write-channel handshake
    task automatic cfg_handshake(input int channel, input bit address_closed, input string what, output bit fired,
                                 output logic [1:0] response);
        bit seen;
        fired = 1'b0;
        response = 2'bxx;
        for (int i = 0; i < 60 && !fired; i++) begin
            @(negedge clk_cfg);
            case (channel)
                0: seen = s_axi_awvalid && s_axi_awready === 1'b1;
                1: seen = s_axi_wvalid && s_axi_wready === 1'b1;
                default: seen = s_axi_bready && s_axi_bvalid === 1'b1;
            endcase
            if (address_closed && s_axi_awvalid && s_axi_awready === 1'b1) begin
                miss($sformatf("%s: a write address was taken before the previous response was transferred", what));
            end
            if (seen && channel == 2) begin
                response = s_axi_bresp;
            end
            @(posedge clk_cfg);
            #(axi_delay_ns);
            fired = seen;
        end
        if (!fired) begin
            miss($sformatf("%s: no handshake", what));
        end
    endtask

    // the next write address arrives while the previous write still waits for its data
    task automatic axi_address_ahead();
        logic [31:0] first_value;
        logic [31:0] second_value;
        logic [1:0]  response;
        bit          fired;
        first_value = 32'h0000_0300 | 32'(random_range(0, 255));
        second_value = 32'h0000_2000 | 32'(random_range(0, 4095));
        $display("AXI second write address offered while the first write waits for its data");
        axi_acquire();
        @(posedge clk_cfg);
        #(axi_delay_ns);
        s_axi_awaddr = REG_PREFIX;
        s_axi_awvalid = 1'b1;
        s_axi_bready = 1'b1;
        cfg_handshake(0, 1'b0, "first write address", fired, response);

        // hold the second address through the first write's data and response
        s_axi_awaddr = REG_WINDOW_TIMEOUT;
        repeat (4) begin
            @(negedge clk_cfg);
            if (s_axi_awready === 1'b1) begin
                miss("second write address taken while the first write is outstanding");
            end
            @(posedge clk_cfg);
            #(axi_delay_ns);
        end
        s_axi_wdata = first_value;
        s_axi_wstrb = 4'hF;
        s_axi_wvalid = 1'b1;
        cfg_handshake(1, 1'b1, "first write data", fired, response);
        s_axi_wvalid = 1'b0;
        cfg_handshake(2, 1'b1, "first write response", fired, response);
        if (response !== RESP_OKAY) begin
            miss($sformatf("first write of an overlapped pair answered %b", response));
        end

        // then the second write
        cfg_handshake(0, 1'b0, "second write address", fired, response);
        s_axi_awvalid = 1'b0;
        s_axi_wdata = second_value;
        s_axi_wvalid = 1'b1;
        cfg_handshake(1, 1'b0, "second write data", fired, response);
        s_axi_wvalid = 1'b0;
        cfg_handshake(2, 1'b0, "second write response", fired, response);
        s_axi_bready = 1'b0;
        axi_lock = 1'b0;
        reg_expect(REG_PREFIX, first_value & 32'h7FF, 32'hFFFF_FFFF, "write whose next address came early");
        reg_expect(REG_WINDOW_TIMEOUT, second_value, 32'hFFFF_FFFF, "write whose address waited");
        reg_write(REG_PREFIX, prefix_value);
        reg_write(REG_WINDOW_TIMEOUT, timeout_value);
    endtask

    // a code table read and a code table write in progress together
    task automatic table_read_write_together(input int delay);
        int          read_word;
        int          write_word;
        logic [31:0] value;
        logic [31:0] data;
        logic [31:0] written;
        logic [1:0]  read_response;
        logic [1:0]  write_response;
        bit          read_done;
        bit          write_done;
        read_word = random_range(0, 255);
        write_word = (read_word + random_range(1, 255)) % 256;
        value = ~code_image[write_word];
        axi_acquire();
        axi_shared = 1'b1;
        fork
            axi_read(CODE_TABLE + 12'(4 * read_word), data, read_response, read_done);
            begin
                repeat (delay) @(posedge clk_cfg);
                axi_write(CODE_TABLE + 12'(4 * write_word), value, 4'hF, write_response, write_done);
            end
        join
        axi_shared = 1'b0;
        axi_lock = 1'b0;
        if (!read_done || read_response !== RESP_OKAY || data !== code_image[read_word]) begin
            miss($sformatf("code read of word %0d beside a write %0d cycles later: done %b response %b data %h, expected %h",
                           read_word, delay, read_done, read_response, data, code_image[read_word]));
        end
        if (!write_done || write_response !== RESP_OKAY) begin
            miss($sformatf("code write of word %0d beside a read: done %b response %b", write_word, write_done, write_response));
        end
        table_read(CODE_TABLE + 12'(4 * write_word), EXPECT_OKAY, written, write_response);
        if (written !== value) begin
            miss($sformatf("code write of word %0d beside a read left %h, not %h", write_word, written, value));
        end
        table_write(CODE_TABLE + 12'(4 * write_word), code_image[write_word], EXPECT_OKAY, write_response);
    endtask

    // a twiddle read that reaches the core as rst_core_n ends, after a twiddle read
    task automatic twiddle_read_at_core_release(input int step);
        int          earlier_word;
        int          later_word;
        logic [31:0] data;
        logic [1:0]  response;
        earlier_word = random_range(0, 511);
        later_word = (earlier_word + random_range(1, 511)) % 512;
        if (twiddle_image[later_word] === twiddle_image[earlier_word]) begin
            later_word = (later_word + 1) % 512;
        end
        table_read(TWIDDLE_TABLE + 12'(4 * earlier_word), EXPECT_OKAY, data, response);
        @(posedge clk_cfg);
        #(random_range(500, 6000) / 1000.0);
        rst_core_n = 1'b0;
        fork
            begin
                #(200.0);
                rst_core_n = 1'b1;
            end
            begin
                #(140.0 + 12.0 * step);
                table_read(TWIDDLE_TABLE + 12'(4 * later_word), EXPECT_EITHER, data, response);
                if (response === RESP_OKAY && data !== twiddle_image[later_word]) begin
                    miss($sformatf("twiddle word %0d read %0.0f ns from the rst_core_n release: %h, expected %h",
                                   later_word, 12.0 * step - 60.0, data, twiddle_image[later_word]));
                end
            end
        join
        wait_cycles(2 * CORE_GRACE + 4);
        wait_tables_open("later_word a twiddle read at the rst_core_n release");
    endtask

    // AXI access on scan_clk
    task automatic scan_access(input bit write, input logic [11:0] address, input logic [31:0] value,
                               output logic [31:0] data, output logic [1:0] response, output bit done);
        bit address_fire;
        bit data_fire;
        bit response_fire;
        done = 1'b0;
        data = 32'hxxxx_xxxx;
        response = 2'bxx;
        @(posedge scan_clk);
        #(5.0);
        if (write) begin
            s_axi_awaddr = address;
            s_axi_awvalid = 1'b1;
            s_axi_wdata = value;
            s_axi_wstrb = 4'hF;
            s_axi_wvalid = 1'b1;
            s_axi_bready = 1'b1;
        end else begin
            s_axi_araddr = address;
            s_axi_arvalid = 1'b1;
            s_axi_rready = 1'b1;
        end
        for (int i = 0; i < 64 && !done; i++) begin
            @(negedge scan_clk);
            if (write) begin
                address_fire = s_axi_awvalid && s_axi_awready === 1'b1;
                data_fire = s_axi_wvalid && s_axi_wready === 1'b1;
                response_fire = s_axi_bvalid === 1'b1;
                response = s_axi_bresp;
            end else begin
                address_fire = s_axi_arvalid && s_axi_arready === 1'b1;
                data_fire = 1'b0;
                response_fire = s_axi_rvalid === 1'b1;
                response = s_axi_rresp;
                data = s_axi_rdata;
            end
            @(posedge scan_clk);
            #(5.0);
            if (address_fire) begin
                s_axi_awvalid = 1'b0;
                s_axi_arvalid = 1'b0;
            end
            if (data_fire) begin
                s_axi_wvalid = 1'b0;
            end
            done = response_fire;
        end
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_arvalid = 1'b0;
        s_axi_bready = 1'b0;
        s_axi_rready = 1'b0;
        if (!done) begin
            miss($sformatf("scan mode: AXI %s of %h got no response on scan_clk", write ? "write" : "read", address));
        end
    endtask

    // capture cycles in scan mode
    task automatic scan_capture();
        logic [31:0] data;
        logic [1:0]  response;
        bit          done;
        bit          ready_seen;
        int          word;
        $display("SCAN capture cycles on scan_clk at 40 ns with every reset asserted");
        wait_tables_open("before scan");
        word = random_range(0, 255);
        axi_acquire();

        // stop the functional clocks, then enter scan mode and assert every reset
        @(posedge clk_core);
        #(2.0);
        core_clocks_running = 1'b0;
        adc_clock_running = 1'b0;
        #(60.0);
        scan_mode = 1'b1;
        #(20.0);
        rst_core_n = 1'b0;
        rst_cfg_n = 1'b0;
        rst_adc_n = 1'b0;
        #(20.0);
        fork
            begin
                while (scan_mode) begin
                    scan_clk = 1'b1;
                    #(20.0);
                    scan_clk = 1'b0;
                    #(20.0);
                end
            end
        join_none

        // registers and core state answer on scan_clk
        scan_access(1'b0, REG_ID, 32'h0, data, response, done);
        if (done && (response !== RESP_OKAY || data !== {16'h5444, 8'h00, 8'(lags)})) begin
            miss($sformatf("scan mode: ID reads %h with response %b", data, response));
        end
        scan_access(1'b0, REG_STATUS, 32'h0, data, response, done);
        if (done && (response !== RESP_OKAY || data[7:0] !== 8'h01)) begin
            miss($sformatf("scan mode: STATUS reads %h with every reset held released, expected 01", data));
        end
        scan_access(1'b1, CODE_TABLE + 12'(4 * word), ~code_image[word], data, response, done);
        scan_access(1'b1, REG_CTRL, 32'h1, data, response, done);
        ready_seen = 1'b0;
        repeat (16) begin
            @(negedge scan_clk);
            ready_seen |= desc_ready === 1'b1;
        end
        if (!ready_seen) begin
            miss("scan mode: desc_ready stayed low with CTRL.enable 1 and every reset held released");
        end
        scan_access(1'b1, REG_CTRL, 32'h0, data, response, done);

        // shift a pattern, which the exit below must clear
        scan_en = 1'b1;
        for (int i = 0; i < 48; i++) begin
            @(negedge scan_clk);
            scan_in = 8'(8'h5A + 8'h25 * i);
        end
        @(negedge scan_clk);
        scan_en = 1'b0;
        scan_in = 8'h00;

        // leave scan with the resets asserted and hold them with the functional clocks running
        @(negedge scan_clk);
        scan_mode = 1'b0;
        #(40.0);
        core_clocks_running = 1'b1;
        adc_clock_running = 1'b1;
        #(300.0);
        release_adc_reset(random_range(500, 15500) / 1000.0);
        rst_core_n = 1'b1;
        rst_cfg_n = 1'b1;
        axi_lock = 1'b0;
        wait_cycles(2 * CORE_GRACE + 4);

        // the block left scan in its reset state, with its tables kept
        reg_expect(REG_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after scan");
        reg_expect(REG_PREFIX, 32'h100, 32'hFFFF_FFFF, "PREFIX after scan");
        wait_tables_open("after scan");
        reg_expect(REG_STATUS, STATUS_OPEN, 32'hFF, "STATUS after scan");
        table_read(CODE_TABLE + 12'(4 * word), EXPECT_OKAY, data, response);
        if (data !== code_image[word]) begin
            miss($sformatf("code word %0d written in scan mode reads %h, not %h: the SRAM was selected", word, data,
                           code_image[word]));
        end
        set_enable(1'b1);
        probe("after scan");
    endtask

    // a register write with its own strobes
    task automatic reg_write_strobe(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
        logic [1:0] response;
        bit         done;
        axi_write(address, data, strobe, response, done);
        if (!done || response !== RESP_OKAY) begin
            miss($sformatf("register write %h = %h with strobes %b: done %b response %b", address, data, strobe, done,
                           response));
        end
    endtask

    // byte strobes on CTRL, WINDOW_TIMEOUT, IRQ_ENABLE, IRQ_STATUS and WINDOW_DISCARDS
    task automatic register_strobes();
        $display("TABLES byte strobes on CTRL, WINDOW_TIMEOUT, IRQ_ENABLE, IRQ_STATUS and WINDOW_DISCARDS");
        set_enable(1'b0);
        reg_write_strobe(REG_CTRL, 32'h0000_0101, 4'b0010);
        reg_expect(REG_CTRL, 32'h100, 32'hFFFF_FFFF, "CTRL byte 1 alone keeps enable at 0");
        reg_write_strobe(REG_CTRL, 32'h0000_0000, 4'b1101);
        reg_expect(REG_CTRL, 32'h100, 32'hFFFF_FFFF, "CTRL without byte 1 keeps twiddle_copy");
        reg_write_strobe(REG_CTRL, 32'h0000_0000, 4'b0010);
        reg_expect(REG_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL byte 1 clears twiddle_copy");
        reg_write(REG_WINDOW_TIMEOUT, 32'h0034_FFFF);
        reg_write_strobe(REG_WINDOW_TIMEOUT, 32'h00AB_CDEF, 4'b0011);
        reg_expect(REG_WINDOW_TIMEOUT, 32'h0034_CDEF, 32'hFFFF_FFFF, "WINDOW_TIMEOUT bytes 0 and 1 alone");
        reg_write_strobe(REG_WINDOW_TIMEOUT, 32'h5612_3456, 4'b1000);
        reg_expect(REG_WINDOW_TIMEOUT, 32'h0034_CDEF, 32'hFFFF_FFFF, "WINDOW_TIMEOUT byte 3 alone");
        reg_write(REG_WINDOW_TIMEOUT, timeout_value);
        reg_write(REG_IRQ_ENABLE, 32'h5);
        reg_write_strobe(REG_IRQ_ENABLE, 32'h2, 4'b1110);
        reg_expect(REG_IRQ_ENABLE, 32'h5, 32'hFFFF_FFFF, "IRQ_ENABLE without byte 0");
        reg_write(REG_IRQ_ENABLE, {29'h0, irq_enable_value});

        // a discarded window, after the flagged result of the probe that followed scan
        launch_window(-1, 512, new_tag(), 16);
        discards_expected++;
        wait_windows_idle();
        wait_cycles(64);
        reg_expect(REG_WINDOW_DISCARDS, discards_expected, 32'hFFFF_FFFF, "a window with no descriptor");
        reg_expect(REG_IRQ_STATUS, 32'h7, 32'h7, "result, discard and flagged result");
        reg_write_strobe(REG_IRQ_STATUS, 32'h7, 4'b1110);
        reg_expect(REG_IRQ_STATUS, 32'h7, 32'h7, "IRQ_STATUS written without byte 0");
        reg_write_strobe(REG_IRQ_STATUS, 32'h2, 4'b0001);
        reg_expect(REG_IRQ_STATUS, 32'h5, 32'h7, "IRQ_STATUS bit 1 cleared alone");
        reg_write_strobe(REG_WINDOW_DISCARDS, 32'hFFFF_FFFF, 4'b0000);
        discards_expected = 0;
        reg_expect(REG_WINDOW_DISCARDS, 32'h0, 32'hFFFF_FFFF, "WINDOW_DISCARDS cleared by a write with no strobes");
        reg_write(REG_IRQ_STATUS, 32'h7);
        reg_expect(REG_IRQ_STATUS, 32'h0, 32'h7, "IRQ_STATUS cleared");
    endtask

    // table load, read-back and access rules
    task automatic test_tables();
        logic [31:0] data;
        logic [1:0]  response;
        bit          done;
        int          number;
        int          tag;
        int          record;
        int          wrong;
        read_tables();
        read_cases("workload", BASE_WORKLOAD);
        watchdog_ns = 3.0e6;
        start_block(1'b0);

        // reset values
        reg_expect(REG_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL reset");
        reg_expect(REG_STATUS, STATUS_OPEN, 32'hFFFF_FFFF, "STATUS reset");
        reg_expect(REG_PREFIX, 32'h100, 32'hFFFF_FFFF, "PREFIX reset");
        reg_expect(REG_WINDOW_TIMEOUT, 32'hFFFF, 32'hFFFF_FFFF, "WINDOW_TIMEOUT reset");
        reg_expect(REG_WINDOW_DISCARDS, 32'h0, 32'hFFFF_FFFF, "WINDOW_DISCARDS reset");
        reg_expect(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS reset");
        reg_expect(REG_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE reset");

        // unused offsets
        for (int i = 0; i < 4; i++) begin
            logic [11:0] address;
            address = i == 0 ? 12'h020 : i == 1 ? 12'h024 : i == 2 ? 12'h100 : 12'h3FC;
            reg_write(address, random_word());
            reg_expect(address, 32'h0, 32'hFFFF_FFFF, "unused offset");
        end

        // write strobes and unused bits
        axi_write(REG_PREFIX, 32'hFFFF_FF55, 4'b0001, response, done);
        reg_expect(REG_PREFIX, 32'h155, 32'hFFFF_FFFF, "PREFIX byte 0 alone");
        axi_write(REG_PREFIX, 32'hFFFF_06FF, 4'b0010, response, done);
        reg_expect(REG_PREFIX, 32'h655, 32'hFFFF_FFFF, "PREFIX byte 1 alone");
        reg_write(REG_PREFIX, 32'hFFFF_FFFF);
        reg_expect(REG_PREFIX, 32'h7FF, 32'hFFFF_FFFF, "PREFIX width");
        reg_write(REG_PREFIX, 32'h100);
        reg_write(REG_WINDOW_TIMEOUT, 32'hFFFF_FFFF);
        reg_expect(REG_WINDOW_TIMEOUT, 32'hFF_FFFF, 32'hFFFF_FFFF, "WINDOW_TIMEOUT width");
        axi_write(REG_WINDOW_TIMEOUT, 32'h0012_0000, 4'b0100, response, done);
        reg_expect(REG_WINDOW_TIMEOUT, 32'h12_FFFF, 32'hFFFF_FFFF, "WINDOW_TIMEOUT byte 2 alone");
        reg_write(REG_WINDOW_TIMEOUT, 32'hFFFF);
        reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
        reg_expect(REG_IRQ_ENABLE, 32'h7, 32'hFFFF_FFFF, "IRQ_ENABLE width");
        reg_write(REG_IRQ_ENABLE, 32'h0);
        reg_write(REG_CTRL, 32'hFFFF_FFFE);
        reg_expect(REG_CTRL, 32'h100, 32'hFFFF_FFFF, "CTRL width");
        reg_write(REG_CTRL, 32'h0);
        reg_write(REG_ID, 32'h0);
        reg_expect(REG_ID, {16'h5444, 8'h00, 8'(lags)}, 32'hFFFF_FFFF, "ID is read-only");
        reg_write(REG_STATUS, 32'hFFFF_FFFF);
        reg_expect(REG_STATUS, STATUS_OPEN, 32'hFFFF_FFFF, "STATUS is read-only");

        // the twiddle file against the formula
        wrong = 0;
        for (int i = 0; i < 512; i++) begin
            if (twiddle_image[i] !== twiddle_formula(i)) begin
                wrong++;
                if (wrong <= 4) begin
                    miss($sformatf("twiddle.hex word %0d is %h, the formula gives %h", i, twiddle_image[i], twiddle_formula(i)));
                end
            end
        end
        $display("TABLES twiddle extremes: word 0 %h, 128 %h, 256 %h, 384 %h, 511 %h",
                 twiddle_formula(0), twiddle_formula(128), twiddle_formula(256), twiddle_formula(384), twiddle_formula(511));
        if (twiddle_formula(0) !== 32'h0000_7FFF || twiddle_formula(256) !== 32'h7FFF_0000) begin
            miss("bench: twiddle formula");
        end

        // load and read back
        load_tables();
        check_code_table("after load");
        check_twiddle_copy(1'b0);
        check_twiddle_copy(1'b1);
        reg_write(REG_CTRL, 32'h100);
        for (int i = 0; i < 512; i += 128) begin
            table_read(TWIDDLE_TABLE + 12'(4 * i), EXPECT_OKAY, data, response);
            if (data !== twiddle_formula(i)) begin
                miss($sformatf("twiddle copy 1 word %0d reads %h, the formula gives %h", i, data, twiddle_formula(i)));
            end
        end
        table_read(TWIDDLE_TABLE + 12'(4 * 511), EXPECT_OKAY, data, response);
        if (data !== twiddle_formula(511)) begin
            miss($sformatf("twiddle copy 1 word 511 reads %h, the formula gives %h", data, twiddle_formula(511)));
        end
        reg_write(REG_CTRL, 32'h0);

        // table writes take the whole word
        axi_write(CODE_TABLE + 12'd20, ~code_image[5], 4'b0001, response, done);
        if (response !== RESP_OKAY) begin
            miss("table write with one strobe bit refused");
        end
        table_read(CODE_TABLE + 12'd20, EXPECT_OKAY, data, response);
        if (data !== ~code_image[5]) begin
            miss($sformatf("table write with one strobe bit: reads %h, expected %h", data, ~code_image[5]));
        end
        table_write(CODE_TABLE + 12'd20, code_image[5], EXPECT_OKAY, response);

        // closed while enabled
        set_enable(1'b1);
        reg_expect(REG_STATUS, 32'h0, STATUS_OPEN, "tables closed while enabled");
        table_write(CODE_TABLE + 12'd28, ~code_image[7], EXPECT_SLVERR, response);
        table_read(CODE_TABLE + 12'd28, EXPECT_SLVERR, data, response);
        table_write(TWIDDLE_TABLE + 12'd36, ~twiddle_image[9], EXPECT_SLVERR, response);
        table_read(TWIDDLE_TABLE + 12'd36, EXPECT_SLVERR, data, response);

        // closed while a descriptor is accepted and while the engine is busy
        record = record_base(BASE_WORKLOAD, 3);
        set_prefix(int'(case_words[record + 1][10:0]));
        ready_mode = READY_HIGH;
        tag = new_tag();
        offer(KIND_CASE, record, case_words[record][31:16], case_words[record][9:0], case_words[record][13:12], tag,
              1'b0, number);
        wait_accepted(number);
        set_enable(1'b0);
        reg_expect(REG_STATUS, STATUS_ARMED | (1 << 4), 32'hFF, "descriptor armed");
        table_write(CODE_TABLE + 12'd28, ~code_image[7], EXPECT_SLVERR, response);
        launch_window(record + 8, 512, tag, 1);
        wait_window_finished(tag);
        wait_cycles(100);
        reg_expect(REG_STATUS, STATUS_BUSY | (1 << 4), 32'hFF, "engine busy");
        table_read(TWIDDLE_TABLE + 12'd36, EXPECT_SLVERR, data, response);
        table_write(TWIDDLE_TABLE + 12'd36, ~twiddle_image[9], EXPECT_SLVERR, response);
        table_read(CODE_TABLE + 12'd28, EXPECT_SLVERR, data, response);
        drain("table frame");
        wait_tables_open("after the frame");
        reg_expect(REG_STATUS, STATUS_OPEN, 32'hFF, "idle after the frame");

        // nothing changed by refused writes or by the frame
        table_read(CODE_TABLE + 12'd28, EXPECT_OKAY, data, response);
        if (data !== code_image[7]) begin
            miss($sformatf("refused code write took effect: %h", data));
        end
        table_read(TWIDDLE_TABLE + 12'd36, EXPECT_OKAY, data, response);
        if (data !== twiddle_image[9]) begin
            miss($sformatf("refused twiddle write took effect: %h", data));
        end
        check_code_table("after the frame");

        // overlapped AXI requests
        axi_address_ahead();
        for (int delay = 0; delay < 6; delay++) begin
            table_read_write_together(delay);
        end

        // twiddle reads around the rst_core_n release, from -60 ns to +48 ns
        for (int step = 0; step < 10; step++) begin
            twiddle_read_at_core_release(step);
        end
        check_twiddle_copy(1'b0);

        // scan mode
        scan_capture();

        register_strobes();
    endtask

    // Every slot is held while a descriptor waits, and one result is taken near the time at which the
    // descriptor's window reaches the pin. The descriptor is then accepted before, in or after the cycle in
    // which the window starts inside the block, so it takes the window or completes with the no-window flag,
    // and the window is discarded exactly when the descriptor does not take it.
    task automatic accept_near_window_start();
        logic [15:0] ids [$];
        int          number;
        int          tag;
        int          taken;
        int          passed;
        $display("PAIRING descriptor accepted as its window starts, one result taken at 13 steps around the window");
        wait_windows_idle();
        drain("before accepts near a window start");
        ready_mode = READY_LOW;
        for (int k = 0; k < 4; k++) begin
            burst_probe(number, tag);
        end
        wait_windows_idle();
        wait_cycles(64);
        for (int step = -3; step <= 9; step++) begin
            tag = new_tag();
            ids.push_back(new_id());
            offer(KIND_WINDOW_ERROR, 0, ids[ids.size() - 1],
                  10'(random_range(prefix_value - 254 > 0 ? prefix_value - 254 : 0, 1023)), 2'(random_word()), tag, 1'b0,
                  number);
            wait_cycles(40);
            if (accepted_flag[number]) begin
                miss("a descriptor was accepted with every slot in use");
            end

            // Launch the window at the sixteenth clk_adc edge from here, and take one result at a step from the
            // moment its first word reaches the pin, about 4 ns after that edge.
            @(posedge clk_adc);
            #(0.1);
            launch_window(-1, 512, tag, low_words + 15);
            #(16 * 16.0 + 4.0 - 0.1 + step * (core_period_ps / 1000.0));
            ready_mode = READY_HIGH;
            @(posedge clk_core);
            #(framer_delay_ns + 0.2);
            ready_mode = READY_LOW;
            wait_accepted(number);
            set_expectation(number, KIND_WINDOW_ERROR, KIND_NO_WINDOW);
            wait_window_finished(tag);
            wait_cycles(64);
        end
        ready_mode = READY_HIGH;
        drain("accepts near a window start");

        // the outcomes and the discards agree
        taken = 0;
        passed = 0;
        foreach (ids[i]) begin
            if (delivered_kind.exists(ids[i]) && delivered_kind[ids[i]] == KIND_WINDOW_ERROR) begin
                taken++;
            end else if (delivered_kind.exists(ids[i]) && delivered_kind[ids[i]] == KIND_NO_WINDOW) begin
                passed++;
            end
        end
        discards_expected += passed;
        $display("PAIRING accepts near a window start: %0d took their window, %0d completed with the no-window flag", taken, passed);
        if (taken == 0 || passed == 0) begin
            miss($sformatf("accepts near a window start: %0d took the window and %0d did not; both outcomes were expected",
                           taken, passed));
        end
        reg_expect(REG_WINDOW_DISCARDS, discards_expected, 32'hFFFF_FFFF, "windows that their descriptor missed");
    endtask

    // four no-window results held behind a stalled result port
    task automatic hold_slots();
        int number;
        int timeout;
        timeout = timeout_value;

        // Time each missing window out after 8 cycles, so that the four slots fill in about 60 cycles.
        set_timeout(8);
        for (int k = 0; k < 4; k++) begin
            burst_missing(number);
        end
        set_timeout(timeout);
        wait_until_cycle(accept_cycle_of[number] + 48);
    endtask

    // Offer a window-error descriptor once a window's first word is at the pin. desc_valid rises just after the
    // clk_core edge that follows the pin by delay cycles.
    task automatic offer_after_pin(input int passing, input int delay, input int tag, output int number,
                                   output logic [15:0] id);
        wait_window_launched(passing);
        wait (adc_window === 1'b1);
        @(posedge clk_core);
        repeat (delay) @(posedge clk_core);
        id = new_id();
        offer(KIND_WINDOW_ERROR, 0, id, 10'(random_range(prefix_value - 254 > 0 ? prefix_value - 254 : 0, 1023)),
              2'(random_word()), tag, 1'b0, number);
    endtask

    // An unclaimed window starts inside the block less than 15 cycles into an offer made just after it reached
    // the pin. It is discarded and counted, and the descriptor takes its own window 200 words later.
    task automatic offer_after_unclaimed();
        logic [15:0] id;
        int          number;
        int          passing;
        int          tag;
        $display("PAIRING descriptor offered 0 to 10 cycles after an unclaimed window reaches the pin");
        wait_windows_idle();
        drain("before offers after an unclaimed window");
        ready_mode = READY_HIGH;
        for (int delay = 0; delay <= 10; delay++) begin
            reg_write(REG_WINDOW_DISCARDS, 32'h0);
            discards_expected = 1;
            passing = new_tag();
            tag = new_tag();
            launch_window(-1, 512, passing, 16);
            launch_window(-1, 512, tag, 200);
            offer_after_pin(passing, delay, tag, number, id);
            wait_window_finished(tag);
            drain("offer after an unclaimed window");
            $display("PAIRING offer %0d cycles after the unclaimed window: %s", delay,
                     delivered_kind.exists(id) && delivered_kind[id] == KIND_WINDOW_ERROR ? "own window" : "wrong result");
            reg_expect(REG_WINDOW_DISCARDS, discards_expected, 32'hFFFF_FFFF,
                       $sformatf("unclaimed window, offer %0d cycles after it", delay));
        end
    endtask

    // The same with every slot held. The descriptor waits 100 cycles for a slot and goes in about 150 cycles
    // before its own window.
    task automatic offer_after_unclaimed_held();
        logic [15:0] id;
        int          number;
        int          passing;
        int          tag;
        $display("PAIRING descriptor offered 0 to 7 cycles after an unclaimed window, every slot held");
        wait_windows_idle();
        drain("before held offers after an unclaimed window");
        for (int delay = 0; delay <= 7; delay++) begin
            ready_mode = READY_LOW;
            hold_slots();
            reg_write(REG_WINDOW_DISCARDS, 32'h0);
            discards_expected = 1;
            passing = new_tag();
            tag = new_tag();
            launch_window(-1, 128, passing, 16);
            offer_after_pin(passing, delay, tag, number, id);
            wait_cycles(100);
            if (accepted_flag[number]) begin
                miss("a descriptor was accepted with every slot in use");
            end

            // free the slots, then start its window 150 cycles after the transfer
            ready_mode = READY_HIGH;
            wait_accepted(number);
            wait_cycles(150);
            launch_window(-1, 512, tag, 1);
            wait_window_finished(tag);
            drain("held offer after an unclaimed window");
            $display("PAIRING held offer %0d cycles after the unclaimed window: %s", delay,
                     delivered_kind.exists(id) && delivered_kind[id] == KIND_WINDOW_ERROR ? "own window" : "wrong result");
            reg_expect(REG_WINDOW_DISCARDS, discards_expected, 32'hFFFF_FFFF,
                       $sformatf("unclaimed window, held offer %0d cycles after it", delay));
        end
    endtask

    // A missing window at the reset value of WINDOW_TIMEOUT. The next descriptor is offered 300 cycles before its
    // own window, and after 15 cycles of that offer the armed one completes with the no-window flag.
    task automatic missing_window_then_offers();
        int missing;
        int number;
        int tag;
        int timeout;
        $display("PAIRING missing window at WINDOW_TIMEOUT 0xFFFF, then two bursts");
        wait_windows_idle();
        drain("before a missing window at the reset timeout");
        ready_mode = READY_HIGH;
        timeout = timeout_value;
        set_timeout(65535);
        offer(KIND_NO_WINDOW, 0, new_id(), 10'(random_range(prefix_value - 254 > 0 ? prefix_value - 254 : 0, 1023)),
              2'(random_word()), -1, 1'b0, missing);
        wait_accepted(missing);
        wait_until_cycle(accept_cycle_of[missing] + 1700);

        // two bursts 1,500 words apart, each offered 300 cycles before its window
        for (int k = 0; k < 2; k++) begin
            tag = new_tag();
            offer(KIND_WINDOW_ERROR, 0, new_id(), 10'(random_range(prefix_value - 254 > 0 ? prefix_value - 254 : 0, 1023)),
                  2'(random_word()), tag, 1'b0, number);
            if (k == 0) begin
                set_latest(missing, core_cycle + 64);
            end
            wait_cycles(300);
            launch_window(-1, 512, tag, 1);
            wait_window_launched(tag);
            wait (adc_window === 1'b1);
            if (k == 0) begin
                wait_until_cycle(window_pin_cycle[tag] + 1980 - 300);
            end
        end
        drain("missing window at the reset timeout");
        set_timeout(timeout);
    endtask

    // pairing rules
    task automatic test_pairing();
        int number;
        int waiting;
        int tag;
        int extra;
        int late;
        int record;
        read_tables();
        read_cases("workload", BASE_WORKLOAD);
        watchdog_ns = 4.0e6;
        start_block(1'b1);
        set_timeout(3000);
        set_irq_enable(3'b010);
        set_enable(1'b1);
        ready_mode = READY_HIGH;

        // skipped descriptor
        $display("PAIRING skipped descriptor");
        tag = new_tag();
        launch_window(-1, 512, tag, 1);
        discards_expected++;
        wait_window_finished(tag);
        wait_cycles(64);
        burst_probe(number, tag);
        drain("skipped descriptor");
        reg_expect(REG_WINDOW_DISCARDS, discards_expected, 32'hFFFF_FFFF, "skipped descriptor");

        // extra window ahead of the armed descriptor's own window
        $display("PAIRING extra window");
        record = record_base(BASE_WORKLOAD, 0);
        extra = new_tag();
        late = new_tag();
        offer(KIND_CASE, record, new_id(), case_words[record][9:0], case_words[record][13:12], extra, 1'b0, number);
        wait_accepted(number);
        wait_cycles(random_range(40, 80));
        launch_window(record + 8, 512, extra, 1);
        launch_window(record + 8, 512, late, 20);
        discards_expected++;
        wait_window_launched(late);
        wait_cycles(64);
        burst_probe(number, tag);
        drain("extra window");
        reg_expect(REG_WINDOW_DISCARDS, discards_expected, 32'hFFFF_FFFF, "extra window");

        // missing window, ended by the next offer after 15 cycles
        $display("PAIRING missing window");
        offer(KIND_NO_WINDOW, 0, new_id(), 10'h000, 2'(random_word()), -1, 1'b0, waiting);
        wait_accepted(waiting);
        wait_cycles(100);
        set_latest(waiting, core_cycle + 64);
        burst_probe(number, tag);
        drain("missing window");

        // a window passes while its descriptor waits for desc_ready
        $display("PAIRING window passes while the descriptor waits");
        ready_mode = READY_LOW;
        for (int k = 0; k < 4; k++) begin
            burst_probe(number, tag);
        end
        wait_cycles(64);
        offer(KIND_NO_WINDOW, 0, new_id(), 10'h000, 2'(random_word()), -1, 1'b0, waiting);
        wait_cycles(random_range(40, 80));
        tag = new_tag();
        launch_window(-1, 512, tag, 1);
        discards_expected++;
        wait_window_finished(tag);
        wait_cycles(64);
        if (accepted_flag[waiting]) begin
            miss("a descriptor was accepted with every slot in use");
        end
        reg_expect(REG_STATUS, (4 << 4) | STATUS_PENDING, 32'hFF, "four slots in use");
        ready_mode = READY_HIGH;
        wait_accepted(waiting);
        burst_probe(number, tag);
        drain("window passed");
        reg_expect(REG_WINDOW_DISCARDS, discards_expected, 32'hFFFF_FFFF, "window passed");

        // short window
        $display("PAIRING short window");
        burst_short(number, tag);
        wait_window_finished(tag);
        wait_cycles(64);
        burst_probe(number, tag);
        drain("short window");

        // a window that starts but whose 512th word comes after the timeout
        $display("PAIRING window late for its timeout");
        tag = new_tag();
        offer(KIND_ABORTED, 0, new_id(), 10'h001, 2'(random_word()), tag, 1'b0, number);
        wait_accepted(number);
        wait_until_cycle(accept_cycle_of[number] + timeout_value - 300);
        launch_window(-1, 512, tag, 1);
        wait_window_launched(tag);
        wait_cycles(64);
        burst_probe(number, tag);
        drain("late window");

        // window already in progress when rst_adc_n is released
        $display("PAIRING window in progress at the sample-port reset release");
        wait_windows_idle();
        assert_resets(1'b0, 1'b0, 1'b1);
        tag = new_tag();
        launch_window(-1, 1500, tag, 1);
        wait_window_launched(tag);
        #(200.0);
        release_adc_reset(random_range(500, 15500) / 1000.0);
        record = record_base(BASE_WORKLOAD, 1);
        extra = new_tag();
        offer(KIND_CASE, record, new_id(), case_words[record][9:0], case_words[record][13:12], extra, 1'b0, number);
        wait_accepted(number);
        if (window_finished[tag]) begin
            miss("bench: the window in progress ended before the descriptor was accepted");
        end
        wait_window_finished(tag);
        wait_cycles(random_range(40, 80));
        launch_window(record + 8, 512, extra, 1);
        drain("window in progress at release");
        reg_expect(REG_WINDOW_DISCARDS, discards_expected, 32'hFFFF_FFFF, "window in progress at release");
        reg_expect(REG_IRQ_STATUS, 32'h2, 32'h2, "discards raise IRQ_STATUS bit 1");
        if (irq !== 1'b1) begin
            miss("irq low with a discard pending");
        end

        // a short window completes when adc_window falls, well before its timeout
        $display("PAIRING short window with nothing after it");
        burst_short(number, tag);
        wait_window_finished(tag);
        set_latest(number, window_end_cycle[tag] + 200);
        drain("short window alone");

        // window whose first word reaches the pin while rst_core_n is asserted
        $display("PAIRING window starting inside rst_core_n");
        wait_windows_idle();
        drain("before a window inside rst_core_n");
        tag = new_tag();
        assert_resets(1'b1, 1'b0, 1'b0);
        #(40.0);
        launch_window(-1, 512, tag, 1);
        #(160.0);
        rst_core_n = 1'b1;
        burst_probe(number, extra);
        drain("window inside rst_core_n");
        reg_expect(REG_WINDOW_DISCARDS, discards_expected, 32'hFFFF_FFFF, "window in progress at the rst_core_n release");

        // Sample 0 is the first sample after rst_adc_n, so a window that starts there has no low word before it.
        // clk_adc stops through the reset, so the capture registers see no edge until after the release.
        $display("PAIRING window starting at sample 0 after the sample-port reset, clk_adc stopped");
        wait_windows_idle();
        drain("before a window at sample 0");
        adc_clock_running = 1'b0;
        #(40.0);
        assert_resets(1'b0, 1'b0, 1'b1);
        tag = new_tag();
        launch_window(-1, 512, tag, -3);
        #(200.0);
        release_adc_reset(0.0);
        #(random_range(1000, 40000) / 1000.0);
        adc_clock_running = 1'b1;
        wait_window_launched(tag);
        if (window_coarse[tag] != 0) begin
            miss($sformatf("bench: the window started at sample %0d, not 0", window_coarse[tag]));
        end
        wait_window_finished(tag);
        wait_cycles(64);
        burst_probe(number, extra);
        drain("window at sample 0");
        reg_expect(REG_WINDOW_DISCARDS, discards_expected, 32'hFFFF_FFFF, "window at sample 0 after rst_adc_n");

        // a window of one word is short
        $display("PAIRING window of one word");
        tag = new_tag();
        offer(KIND_ABORTED, 0, new_id(), 10'(random_word()), 2'(random_word()), tag, 1'b0, number);
        wait_accepted(number);
        wait_cycles(random_range(40, 80));
        launch_window(-1, 1, tag, 1);
        wait_window_finished(tag);
        set_latest(number, window_end_cycle[tag] + 200);
        drain("one-word window");
        burst_probe(number, tag);
        drain("after a one-word window");
        reg_expect(REG_WINDOW_DISCARDS, discards_expected, 32'hFFFF_FFFF, "one-word window");

        accept_near_window_start();
        offer_after_unclaimed();
        offer_after_unclaimed_held();
        missing_window_then_offers();
    endtask

    // cyclic-prefix rule
    task automatic test_prefix();
        read_tables();
        read_cases("prefix", BASE_PREFIX);
        watchdog_ns = 2.0e6;
        start_block(1'b1);
        set_timeout(4000);
        set_enable(1'b1);
        ready_mode = READY_HIGH;
        run_records(BASE_PREFIX, "prefix");

        // The fourth descriptor since reset takes slot 3, so this fit error reports its time from that slot.
        read_cases("tone", BASE_TONE);
        run_records(BASE_TONE, "tone in slot 3");
        drain("prefix");
    endtask

    // expected result of a record, with the bench's table images
    task automatic model_record(input int record, output logic [15:0] quality, output logic [9:0] peak,
                                output longint fraction, output longint slope_sum, output longint magnitude);
        longint      samples [1024];
        logic [31:0] code_words [64];
        logic [31:0] word;
        int          code;
        code = int'(case_words[record][13:12]);
        for (int n = 0; n < 1024; n++) begin
            word = case_words[record + 8 + n / 2];
            samples[n] = n % 2 == 0 ? longint'($signed(word[11:0])) : longint'($signed(word[23:12]));
        end
        for (int i = 0; i < 64; i++) begin
            code_words[i] = code_image[64 * code + i];
        end
        frame_model::run(samples, code_words, twiddle_image, int'(case_words[record][9:0]), quality, peak, fraction,
                         slope_sum, magnitude);
    endtask

    // the bench's datapath against the expected fields of the case files
    task automatic check_model(input int base, input string name);
        logic [15:0] quality;
        logic [9:0]  peak;
        longint      fraction;
        longint      slope_sum;
        longint      magnitude;
        int          record;
        for (int k = 0; k < record_count(base); k++) begin
            record = record_base(base, k);
            model_record(record, quality, peak, fraction, slope_sum, magnitude);
            if (quality !== case_words[record + 2][15:0] || peak !== case_words[record + 3][9:0]
                || 32'(fraction) !== case_words[record + 4] || 28'(magnitude) !== case_words[record + 5][27:0]) begin
                miss($sformatf("bench: datapath of %s frame %0d gives qual %h lag %0d fraction %0d magnitude %0d, the file %h %0d %0d %0d",
                               name, k, quality, peak, fraction, magnitude, case_words[record + 2][15:0],
                               case_words[record + 3][9:0], $signed(case_words[record + 4]), case_words[record + 5]));
            end
        end
        $display("MODEL %s: %0d frames recomputed from the specification", name, record_count(base));
    endtask

    // a frame of one impulse in a window of zeros, with the expected fields from the bench's datapath
    task automatic build_impulse_frame(input int index, input logic [1:0] code, input int start, input int position,
                                       input int amplitude, output int record);
        logic [15:0] quality;
        logic [9:0]  peak;
        longint      fraction;
        longint      slope_sum;
        longint      magnitude;
        int          sample;
        record = record_base(BASE_SYNTHETIC, index);
        case_words[BASE_SYNTHETIC] = index + 1;
        case_words[record] = {new_id(), 2'b00, code, 2'b00, 10'(start)};
        case_words[record + 1] = 32'd1024;
        for (int w = 0; w < 512; w++) begin
            case_words[record + 8 + w] = 32'h0;
        end
        sample = (start + position) % 1024;
        if (sample % 2 == 0) begin
            case_words[record + 8 + sample / 2][11:0] = 12'(amplitude);
        end else begin
            case_words[record + 8 + sample / 2][23:12] = 12'(amplitude);
        end
        model_record(record, quality, peak, fraction, slope_sum, magnitude);
        case_words[record + 2] = {16'h0000, quality};
        case_words[record + 3] = {22'h0, peak};
        case_words[record + 4] = 32'(fraction);
        case_words[record + 5] = {4'h0, 28'(magnitude)};
        $display("MODEL impulse frame %0d: start %0d, sample %0d, amplitude %0d: qual %h, lag %0d, slope sum %0d, fraction %0d",
                 index, start, sample, amplitude, quality, peak, slope_sum, fraction);
    endtask

    // rewrite the 32 bin words of one code set
    task automatic write_bins(input logic [1:0] code, input int first_index, input int index_step);
        logic [1:0] response;
        for (int i = 0; i < 32; i++) begin
            code_image[64 * code + 32 + i] = {6'h00, 10'(first_index + index_step * i), 16'h0000};
            table_write(CODE_TABLE + 12'(4 * (64 * code + 32 + i)), code_image[64 * code + 32 + i], EXPECT_OKAY, response);
        end
    endtask

    task automatic restore_bins(input logic [1:0] code);
        logic [1:0] response;
        $readmemh("tests/cases/code_table.hex", code_image);
        for (int i = 0; i < 32; i++) begin
            table_write(CODE_TABLE + 12'(4 * (64 * code + 32 + i)), code_image[64 * code + 32 + i], EXPECT_OKAY, response);
        end
    endtask

    // fit cases
    task automatic test_fit();
        int record;
        read_tables();
        read_cases("unwrap", BASE_UNWRAP);
        read_cases("tone", BASE_TONE);
        read_cases("extremes", BASE_EXTREMES);
        watchdog_ns = 3.0e6;
        start_block(1'b1);
        set_timeout(4000);
        set_enable(1'b1);
        ready_mode = READY_HIGH;
        run_records(BASE_UNWRAP, "unwrap");
        run_records(BASE_TONE, "tone");
        run_records(BASE_EXTREMES, "extremes");
        drain("fit");

        // the bench's datapath against the case files
        check_model(BASE_UNWRAP, "unwrap");
        check_model(BASE_TONE, "tone");
        check_model(BASE_EXTREMES, "extremes");

        // Every lag of an impulse ties, so the peak is the window start. Bins one index apart let the
        // phase slope carry the fraction past its range in both directions.
        $display("FIT impulse frames with bins 1 to 32: fractions beyond both limits");
        set_enable(1'b0);
        wait_tables_open("before the bin rewrite");
        write_bins(2'd2, 1, 1);
        build_impulse_frame(0, 2'd2, 300, 200, 1500, record);
        build_impulse_frame(1, 2'd2, 700, 824, -1500, record);
        if (case_words[record_base(BASE_SYNTHETIC, 0) + 4] != 32'h007F_FFFF
            || case_words[record_base(BASE_SYNTHETIC, 1) + 4] != 32'hFF80_0000) begin
            miss("bench: the impulse frames do not reach the fraction limits");
        end
        set_enable(1'b1);
        run_records(BASE_SYNTHETIC, "impulse");
        drain("impulse frames");

        // equal bin indices give a zero denominator with 32 used bins
        $display("FIT impulse frame with every bin at index 37: zero denominator");
        set_enable(1'b0);
        wait_tables_open("before the second bin rewrite");
        write_bins(2'd2, 37, 0);
        build_impulse_frame(0, 2'd2, 500, 77, 900, record);
        if (case_words[record_base(BASE_SYNTHETIC, 0) + 2][15:0] != 16'h2000) begin
            miss("bench: the equal-bin frame does not give the fit-error flag");
        end
        set_enable(1'b1);
        run_records(BASE_SYNTHETIC, "equal bins");
        drain("equal bins");
        set_enable(1'b0);
        wait_tables_open("before the bins are restored");
        restore_bins(2'd2);
        check_code_table("after the bin rewrites");
    endtask

    // sample-port reset during correlation, transform and fit
    task automatic test_adc_reset();
        int     number;
        int     tag;
        int     first;
        int     second;
        int     armed;
        int     offered;
        int     offered_tag;
        int     offered_record;
        longint processing;
        longint offset;
        longint release_cycle;
        string  stage;
        read_tables();
        read_cases("workload", BASE_WORKLOAD);
        watchdog_ns = 4.0e6;
        start_block(1'b1);
        set_prefix(1280);
        set_timeout(30000);
        set_enable(1'b1);
        ready_mode = READY_HIGH;

        // frame length from the last word at the pin to the result
        burst_record(record_base(BASE_WORKLOAD, 0), new_id(), number, tag);
        wait_window_finished(tag);
        drain("calibration frame");
        processing = result_cycles[result_cycles.size() - 1] - window_end_cycle[tag];
        $display("ADC RESET frame takes %0d cycles from its last word to its result", processing);

        for (int s = 0; s < 3; s++) begin
            stage = s == 0 ? "correlation" : s == 1 ? "transform" : "fit";
            offset = s == 0 ? processing * 15 / 100 : s == 1 ? processing * 60 / 100 : processing - 100;

            // a frame in process, a stored frame and an armed descriptor
            burst_record(record_base(BASE_WORKLOAD, 1 + s), new_id(), first, tag);
            wait_window_finished(tag);
            burst_record(record_base(BASE_WORKLOAD, 4 + s), new_id(), second, number);
            wait_window_finished(number);
            offer(KIND_CASE, record_base(BASE_WORKLOAD, 7), new_id(), case_words[record_base(BASE_WORKLOAD, 7)][9:0],
                  case_words[record_base(BASE_WORKLOAD, 7)][13:12], new_tag(), 1'b0, armed);
            wait_accepted(armed);

            // a descriptor offered in every reset cycle
            offered_record = record_base(BASE_WORKLOAD, (3 * s + 2) % 8);
            offered_tag = new_tag();
            offer(KIND_CASE, offered_record, new_id(), case_words[offered_record][9:0],
                  case_words[offered_record][13:12], offered_tag, 1'b0, offered);
            if (core_cycle > window_end_cycle[tag] + offset - 20) begin
                miss($sformatf("bench: the %s stage came before the queue was set up", stage));
            end
            wait_until_cycle(window_end_cycle[tag] + offset);

            // none of the three can finish inside the synchronizer allowance, so only the aborted flag passes
            set_expectation(first, KIND_ABORTED, -1);
            set_expectation(second, KIND_ABORTED, -1);
            set_expectation(armed, KIND_ABORTED, -1);
            $display("ADC RESET during the %s at cycle %0d", stage, core_cycle);
            pulse_resets(1'b0, 1'b0, 1'b1, 200.0);
            release_cycle = core_cycle;

            // A descriptor offered through the reset completes with the no-window flag. One accepted before it,
            // once the armed descriptor has ended with the no-window flag, is aborted. Either way the new window
            // 1 us after the release is discarded and counted.
            #(1000.0);
            launch_window(offered_record + 8, 512, offered_tag, 1);
            discards_expected++;
            wait_window_launched(offered_tag);
            wait_accepted(offered);
            if (accept_cycle_of[offered] > adc_reset_cycle + CORE_GRACE) begin
                set_expectation(offered, KIND_NO_WINDOW, -1);
            end
            $display("ADC RESET the offered descriptor was accepted %0d cycles after the release, with the window at %0d",
                     accept_cycle_of[offered] - release_cycle, window_pin_cycle[offered_tag] - release_cycle);
            drain(stage);
        end

        // The last window can be discarded after drain returns. Its start inside the block is only bounded from
        // the pin, and its count must then cross to clk_cfg, so the count is read once the window has passed.
        wait_window_finished(offered_tag);
        reg_expect(REG_WINDOW_DISCARDS, discards_expected, 32'hFFFF_FFFF, "windows after descriptors offered through rst_adc_n");

        // abort the full-scale frame inside the pass that holds its peak, then run the two-path frame
        read_cases("lanes", BASE_LANES);
        burst_record(record_base(BASE_LANES, 1), new_id(), first, tag);
        wait_window_finished(tag);
        offset = 12 + (43 / lags) * (512 + lags + 8) + 270;
        wait_until_cycle(window_end_cycle[tag] + offset);
        set_expectation(first, KIND_ABORTED, -1);
        $display("ADC RESET during correlation pass %0d, %0d cycles after the last word", 43 / lags, offset);
        pulse_resets(1'b0, 1'b0, 1'b1, 200.0);
        #(1000.0);
        burst_record(record_base(BASE_LANES, 0), new_id(), second, number);
        drain("abort inside a pass");
    endtask

    // enable and register reset in mid-frame
    task automatic test_enable();
        logic [31:0] data;
        logic [1:0]  response;
        int          first;
        int          second;
        int          waiting;
        int          number;
        int          tag;
        int          second_tag;
        int          record;
        int          count;
        read_tables();
        read_cases("workload", BASE_WORKLOAD);
        watchdog_ns = 4.0e6;
        start_block(1'b1);
        set_prefix(1280);
        set_timeout(20000);
        set_enable(1'b1);
        ready_mode = READY_HIGH;

        // CTRL.enable cleared with descriptors accepted
        $display("ENABLE cleared with two descriptors accepted");
        burst_record(record_base(BASE_WORKLOAD, 5), new_id(), first, tag);
        record = record_base(BASE_WORKLOAD, 6);
        second_tag = new_tag();
        offer(KIND_CASE, record, new_id(), case_words[record][9:0], case_words[record][13:12], second_tag, 1'b0, second);
        wait_accepted(second);
        set_enable(1'b0);
        reg_expect(REG_STATUS, 32'h0, STATUS_OPEN, "tables closed with descriptors accepted");
        table_write(CODE_TABLE + 12'd44, ~code_image[11], EXPECT_SLVERR, response);
        wait_cycles(random_range(40, 80));
        launch_window(record + 8, 512, second_tag, 1);
        wait_window_finished(second_tag);

        // Offer the next descriptor only now. An offer ahead of the armed descriptor's window would end that
        // descriptor with the no-window flag.
        tag = new_tag();
        offer(KIND_ABORTED, 0, new_id(), 10'd0, 2'(random_word()), tag, 1'b0, waiting);
        wait_cycles(200);
        table_read(CODE_TABLE + 12'd44, EXPECT_SLVERR, data, response);
        wait (results_seen > 0 && expect_queue.size() == 1);
        wait_cycles(2000);
        reg_expect(REG_STATUS, STATUS_BUSY | (1 << 4), 32'hFF, "second frame in process");
        table_write(TWIDDLE_TABLE + 12'd44, ~twiddle_image[11], EXPECT_SLVERR, response);
        wait (expect_queue.size() == 0);
        wait_tables_open("after the last descriptor completed");
        table_read(CODE_TABLE + 12'd44, EXPECT_OKAY, data, response);
        if (data !== code_image[11]) begin
            miss($sformatf("refused code write took effect: %h", data));
        end
        table_read(TWIDDLE_TABLE + 12'd44, EXPECT_OKAY, data, response);
        if (data !== twiddle_image[11]) begin
            miss($sformatf("refused twiddle write took effect: %h", data));
        end
        if (accepted_flag[waiting]) begin
            miss("a descriptor was accepted while CTRL.enable was 0");
        end

        // the waiting descriptor goes in once enabled
        set_enable(1'b1);
        wait_accepted(waiting);
        wait_cycles(random_range(40, 80));
        launch_window(-1, 100, tag, 1);
        drain("enable");

        // rst_cfg_n with a frame in process and a descriptor armed
        $display("ENABLE register reset in mid-frame");
        burst_record(record_base(BASE_WORKLOAD, 4), new_id(), first, tag);
        wait_window_finished(tag);
        wait_cycles(4000);
        set_timeout(3000);
        record = record_base(BASE_WORKLOAD, 3);
        second_tag = new_tag();
        offer(KIND_CASE, record, new_id(), case_words[record][9:0], case_words[record][13:12], second_tag, 1'b0, second);
        wait_accepted(second);
        wait_cycles(200);
        pulse_resets(1'b0, 1'b1, 1'b0, 200.0);
        repeat (4) @(posedge clk_cfg);
        reg_expect(REG_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after rst_cfg_n");
        reg_expect(REG_PREFIX, 32'h100, 32'hFFFF_FFFF, "PREFIX after rst_cfg_n");
        reg_expect(REG_WINDOW_TIMEOUT, 32'hFFFF, 32'hFFFF_FFFF, "WINDOW_TIMEOUT after rst_cfg_n");
        reg_expect(REG_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE after rst_cfg_n");
        reg_expect(REG_WINDOW_DISCARDS, 32'h0, 32'hFFFF_FFFF, "WINDOW_DISCARDS after rst_cfg_n");
        wait_until_cycle(accept_cycle_of[second] + 600);
        launch_window(record + 8, 512, second_tag, 1);
        wait_window_launched(second_tag);
        wait_cycles(64);

        // a missing window after another register reset completes at its latched timeout
        set_enable(1'b1);
        set_timeout(2500);
        burst_missing(number);
        wait_cycles(100);
        pulse_resets(1'b0, 1'b1, 1'b0, 200.0);
        wait (expect_queue.size() == 0);
        count = result_cycles.size();
        if (result_cycles[count - 1] - result_cycles[count - 2] > 64) begin
            miss($sformatf("no-window result came %0d cycles after the one ahead of it; WINDOW_TIMEOUT was not latched",
                           result_cycles[count - 1] - result_cycles[count - 2]));
        end
        drain("register reset");
    endtask

    // clk_cfg at one end of its window
    task automatic test_cfg_window();
        logic [31:0] data;
        logic [31:0] value;
        int          number;
        int          tag;
        int          record;
        bit          busy_seen;
        read_tables();
        read_cases("workload", BASE_WORKLOAD);
        watchdog_ns = 3.0e6;
        start_block(1'b0);

        // register traffic
        for (int i = 0; i < 40; i++) begin
            value = random_word();
            case (i % 3)
                0: begin
                    reg_write(REG_PREFIX, value);
                    reg_expect(REG_PREFIX, value & 32'h7FF, 32'hFFFF_FFFF, "PREFIX traffic");
                end
                1: begin
                    reg_write(REG_WINDOW_TIMEOUT, value);
                    reg_expect(REG_WINDOW_TIMEOUT, value & 32'hFF_FFFF, 32'hFFFF_FFFF, "WINDOW_TIMEOUT traffic");
                end
                default: begin
                    reg_write(REG_IRQ_ENABLE, value);
                    reg_expect(REG_IRQ_ENABLE, value & 32'h7, 32'hFFFF_FFFF, "IRQ_ENABLE traffic");
                end
            endcase
        end
        reg_write(REG_IRQ_ENABLE, 32'h0);
        reg_expect(REG_STATUS, STATUS_OPEN, 32'hFF, "idle");

        // table traffic
        load_tables();
        check_code_table("clk_cfg offset");
        check_twiddle_copy(1'b0);
        check_twiddle_copy(1'b1);

        // one frame with register polling
        record = record_base(BASE_WORKLOAD, test_name == "cfg_early" ? 6 : 7);
        set_prefix(int'(case_words[record + 1][10:0]));
        set_timeout(4000);
        set_irq_enable(3'b001);
        set_enable(1'b1);
        ready_mode = READY_HIGH;
        burst_record(record, new_id(), number, tag);
        busy_seen = 1'b0;
        while (expect_queue.size() > 0) begin
            reg_read(REG_STATUS, data);
            busy_seen |= data[1];
            reg_expect(REG_PREFIX, prefix_value, 32'hFFFF_FFFF, "PREFIX during the frame");
            table_read(CODE_TABLE + 12'(4 * random_range(0, 255)), EXPECT_SLVERR, data, response_unused);
        end
        if (!busy_seen) begin
            miss("STATUS never showed the engine busy during a frame");
        end
        drain("clk_cfg offset frame");
        repeat (4) @(posedge clk_cfg);
        reg_expect(REG_IRQ_STATUS, 32'h1, 32'h7, "result delivered");
        if (irq !== 1'b1) begin
            miss("irq low after a delivered result");
        end
    endtask

    // probes after a reset
    task automatic probe(input string what);
        int number;
        int tag;
        burst_probe(number, tag);
        drain(what);
    endtask

    // next clk_core edge at which the clk_adc phase lies in one 1 ns step
    function automatic realtime release_time(input realtime earliest, input int step);
        realtime core_period;
        realtime moment;
        real     phase;
        longint  index;
        core_period = core_period_ps / 1000.0;
        index = longint'((earliest - 10.0) / core_period) + 1;
        for (int k = 0; k < 200; k++) begin
            moment = 10.0 + (index + k) * core_period + 1.5;
            phase = moment - adc_last_rise;
            phase = phase - 16.0 * $floor(phase / 16.0);
            if (phase >= step && phase < step + 1 && phase > 0.3 && phase < 15.7) begin
                return moment;
            end
        end
        return earliest;
    endfunction

    // release one reset at a phase step, then use the port in the first cycle after
    task automatic phase_release(input int which, input int step);
        realtime     release_at;
        logic [31:0] data;
        logic [1:0]  response;
        int          number;
        int          tag;
        wait_windows_idle();
        drain("before a phase step");
        if (which == 0) begin
            // 200 ns is 12.5 clk_adc periods, so the assertion goes half a period off the release phase
            @(posedge clk_adc);
            #(step + 0.5 + 8.0 - (step + 0.5 + 8.0 >= 16.0 ? 16.0 : 0.0));
            rst_adc_n = 1'b0;
            #(200.0);
            rst_adc_n = 1'b1;
            burst_probe(number, tag);
        end else begin
            if (which == 1 && step % 2 == 0) begin
                set_enable(1'b0);
            end
            #(random_range(300, 5000) / 1000.0);
            release_at = release_time($realtime + 200.0, step);
            if (which == 1) begin
                rst_core_n = 1'b0;
            end else begin
                rst_cfg_n = 1'b0;
            end
            #(release_at - $realtime);
            if (which == 1) begin
                rst_core_n = 1'b1;
            end else begin
                rst_cfg_n = 1'b1;
            end
            if (which == 1 && step % 2 == 0) begin
                table_read(CODE_TABLE + 12'(4 * step), EXPECT_EITHER, data, response);
                if (response === RESP_OKAY && data !== code_image[step]) begin
                    miss($sformatf("code word %0d read in the first cycle after rst_core_n: %h", step, data));
                end
                set_enable(1'b1);
            end else if (which == 1) begin
                burst_probe(number, tag);
            end else begin
                reg_expect(step % 2 == 0 ? REG_CTRL : REG_PREFIX, step % 2 == 0 ? 32'h0 : 32'h100, 32'hFFFF_FFFF,
                           "first access after rst_cfg_n");
                set_enable(1'b1);
            end
            if (which != 1 || step % 2 == 0) begin
                burst_probe(number, tag);
            end
        end
        drain("phase step");
    endtask

    // a reset asserted in one cycle of a descriptor transfer
    task automatic descriptor_cycle_reset(input int which, input int cycle);
        logic [31:0] discards;
        int          number;
        int          tag;
        bit          lost;
        wait_windows_idle();
        drain("before a descriptor-cycle reset");
        @(posedge clk_core);
        tag = new_tag();
        offer(KIND_WINDOW_ERROR, 0, new_id(), 10'(random_range(300, 1023)), 2'(random_word()), tag, 1'b0, number);
        repeat (cycle) @(posedge clk_core);
        #(random_range(500, 6000) / 1000.0);
        pulse_resets(which == 1, which == 2, which == 0, 200.0);
        wait_cycles(2 * CORE_GRACE + 4);
        lost = 1'b0;
        if (accepted_flag[number]) begin
            if (which == 1 && accept_cycle_of[number] <= core_reset_cycle + CORE_GRACE) begin
                lost = 1'b1;
            end
            if (which == 0 && accept_cycle_of[number] <= adc_reset_cycle + CORE_GRACE) begin
                lost = 1'b1;
            end
        end
        if (which == 2) begin
            set_enable(1'b1);
        end
        if (!lost) begin
            wait_accepted(number);

            // A descriptor offered through a core or sample-port reset may have missed its window, so it completes
            // with the no-window flag, and the window launched for it is discarded and counted.
            if (which != 2) begin
                set_expectation(number, KIND_NO_WINDOW, -1);
                reg_read(REG_WINDOW_DISCARDS, discards);
            end
            wait_cycles(random_range(40, 80));
            launch_window(-1, 512, tag, 1);
        end
        $display("RESET %s in cycle %0d of a descriptor transfer: %s", which == 0 ? "rst_adc_n" : which == 1 ? "rst_core_n" : "rst_cfg_n",
                 cycle, lost ? "accepted before the reset" : "accepted after the reset");
        drain("descriptor-cycle reset");
        if (!lost && which != 2) begin
            wait_windows_idle();
            wait_cycles(64);
            reg_expect(REG_WINDOW_DISCARDS, discards + 1, 32'hFFFF_FFFF, "window of a descriptor offered through a reset");
        end
    endtask

    // A descriptor waits behind four held results while its window passes inside a reset. It completes with the
    // no-window flag once accepted, and the next two bursts take their own windows.
    task automatic offer_through_reset(input bit core);
        logic [31:0] discards;
        int          waiting;
        int          number;
        int          passing;
        int          tag;
        string       name;
        name = core ? "rst_core_n" : "rst_adc_n";
        $display("RESET %s while a descriptor waits and its window passes", name);
        wait_windows_idle();
        drain("before an offer through a reset");
        reg_read(REG_WINDOW_DISCARDS, discards);
        set_timeout(3000);
        ready_mode = READY_LOW;
        hold_slots();

        // offer 250 cycles before the window, and reset from 100 cycles before it to 800 cycles after
        offer(KIND_NO_WINDOW, 0, new_id(), 10'(random_range(prefix_value - 254 > 0 ? prefix_value - 254 : 0, 1023)),
              2'(random_word()), -1, 1'b0, waiting);
        wait_cycles(150);
        assert_resets(core, 1'b0, !core);
        wait_cycles(100);
        passing = new_tag();
        launch_window(-1, 512, passing, 1);
        wait_window_launched(passing);
        wait_cycles(800);
        if (core) begin
            rst_core_n = 1'b1;
        end else begin
            release_adc_reset(random_range(500, 15500) / 1000.0);
        end
        ready_mode = READY_HIGH;
        wait_accepted(waiting);

        // two bursts, each offered 150 cycles before its window
        for (int k = 0; k < 2; k++) begin
            tag = new_tag();
            offer(KIND_WINDOW_ERROR, 0, new_id(), 10'(random_range(prefix_value - 254 > 0 ? prefix_value - 254 : 0, 1023)),
                  2'(random_word()), tag, 1'b0, number);
            wait_cycles(150);
            launch_window(-1, 512, tag, 1);
            wait_window_launched(tag);
            wait (adc_window === 1'b1);
        end
        drain("offer through a reset");
        reg_expect(REG_WINDOW_DISCARDS, discards, 32'hFFFF_FFFF, "window that passed inside the reset");
        set_timeout(65535);
    endtask

    // a reset asserted or released in one cycle of a table write
    task automatic table_cycle_reset(input int which, input int cycle, input bit at_release);
        int          word;
        logic [31:0] value;
        logic [31:0] data;
        logic [1:0]  response;
        logic [1:0]  read_response;
        bit          done;
        realtime     release_moment;
        word = random_range(0, 255);
        release_moment = 0.0;
        value = random_word();
        if (at_release) begin
            assert_resets(which == 1, which == 2, which == 0);
            #(230.0);
        end
        fork
            axi_write(CODE_TABLE + 12'(4 * word), value, 4'hF, response, done);
            begin
                @(posedge clk_cfg);
                repeat (cycle) @(posedge clk_cfg);
                #(random_range(500, 6000) / 1000.0);
                if (at_release) begin
                    if (which == 0) begin
                        release_adc_reset(random_range(500, 15500) / 1000.0);
                    end
                    release_moment = $realtime;
                    rst_core_n = 1'b1;
                    rst_cfg_n = 1'b1;
                end else begin
                    pulse_resets(which == 1, which == 2, which == 0, 200.0);
                end
            end
        join
        wait (rst_core_n === 1'b1 && rst_cfg_n === 1'b1 && rst_adc_n === 1'b1);
        if (at_release && which == 1 && done && write_response_time < release_moment && response !== RESP_SLVERR) begin
            miss($sformatf("table write answered %b while rst_core_n was asserted, not SLVERR", response));
        end
        wait_cycles(2 * CORE_GRACE + 4);
        wait_tables_open("after a table-cycle reset");
        table_read(CODE_TABLE + 12'(4 * word), EXPECT_OKAY, data, read_response);

        // A write that meets the assertion of rst_core_n answers SLVERR and happens completely or not at all.
        if (done && response === RESP_OKAY && data !== value) begin
            miss($sformatf("table write answered OKAY around a reset, but word %0d reads %h, not %h", word, data, value));
        end else if (done && response !== RESP_OKAY && which == 1 && !at_release && data !== value && data !== code_image[word]) begin
            miss($sformatf("table write that met rst_core_n left word %0d at %h, neither %h nor %h", word, data, value,
                           code_image[word]));
        end else if (done && response !== RESP_OKAY && !(which == 1 && !at_release) && data !== code_image[word]) begin
            miss($sformatf("table write answered %b around a reset, but word %0d reads %h, not %h", response, word, data,
                           code_image[word]));
        end else if (!done && data !== value && data !== code_image[word]) begin
            miss($sformatf("table write lost in a reset left word %0d at %h", word, data));
        end
        $display("RESET %s %s in cycle %0d of a table write: %s",
                 which == 0 ? "rst_adc_n" : which == 1 ? "rst_core_n" : "rst_cfg_n", at_release ? "released" : "asserted",
                 cycle, !done ? "no response" : response === RESP_OKAY ? "OKAY" : "SLVERR");
        table_write(CODE_TABLE + 12'(4 * word), code_image[word], EXPECT_OKAY, response);
    endtask

    // reset release phases, transfer cycles and a stopped clk_adc
    task automatic test_reset_phase();
        int number;
        int tag;
        int armed;
        int polls;
        read_tables();
        watchdog_ns = 6.0e6;
        start_block(1'b1);
        set_enable(1'b1);
        ready_mode = READY_HIGH;

        // sixteen release phases of each reset
        for (int which = 0; which < 3; which++) begin
            for (int step = 0; step < 16; step++) begin
                phase_release(which, step);
            end
            $display("RESET %s released at 16 phases: %0d results so far, %0d misses",
                     which == 0 ? "rst_adc_n" : which == 1 ? "rst_core_n" : "rst_cfg_n", results_seen, misses);
        end

        // each cycle of a descriptor transfer
        for (int which = 0; which < 3; which++) begin
            for (int cycle = 0; cycle < 5; cycle++) begin
                descriptor_cycle_reset(which, cycle);
            end
        end

        // a descriptor held through each reset while its window passes
        offer_through_reset(1'b1);
        offer_through_reset(1'b0);

        // each cycle of a table write
        wait_windows_idle();
        drain("before table-cycle resets");
        set_enable(1'b0);
        for (int which = 0; which < 3; which++) begin
            for (int cycle = 0; cycle < 8; cycle++) begin
                table_cycle_reset(which, cycle, 1'b0);
            end
        end
        for (int which = 0; which < 2; which++) begin
            for (int cycle = 0; cycle < 6; cycle++) begin
                table_cycle_reset(which, cycle, 1'b1);
            end
        end
        check_code_table("after table-cycle resets");

        // clk_adc stopped through rst_adc_n
        $display("RESET rst_adc_n with clk_adc stopped");
        set_enable(1'b1);
        offer(KIND_WINDOW_ERROR, 0, new_id(), 10'd900, 2'(random_word()), new_tag(), 1'b0, armed);
        wait_accepted(armed);
        adc_clock_running = 1'b0;
        #(40.0);
        assert_resets(1'b0, 1'b0, 1'b1);
        #(300.0);
        rst_adc_n = 1'b1;
        polls = 0;
        while (expect_queue.size() > 0 && polls < 400) begin
            @(posedge clk_core);
            polls++;
        end
        if (expect_queue.size() > 0) begin
            miss("an armed descriptor did not complete aborted while clk_adc was stopped");
        end
        tag = new_tag();
        offer(KIND_WINDOW_ERROR, 0, new_id(), 10'd901, 2'(random_word()), tag, 1'b0, number);
        polls = 0;
        while (!accepted_flag[number] && polls < 400) begin
            @(posedge clk_core);
            polls++;
        end
        if (!accepted_flag[number]) begin
            miss("no descriptor accepted after rst_adc_n while clk_adc was stopped");
        end
        #(500.0);
        adc_clock_running = 1'b1;
        wait_accepted(number);
        wait_cycles(random_range(40, 80));
        launch_window(-1, 512, tag, 1);
        drain("clk_adc stopped");
    endtask

    // random traffic for a while
    task automatic random_traffic(input int cycles);
        longint      stop;
        int          number;
        int          tag;
        int          record;
        logic [31:0] data;
        stop = core_cycle + cycles;
        while (core_cycle < stop) begin
            ready_mode = random_range(1, 3);
            case (random_range(0, 9))
                0, 1, 2: begin
                    record = record_base(BASE_WORKLOAD, random_range(0, 7));
                    burst_record(record, new_id(), number, tag);
                end
                3, 4: burst_probe(number, tag);
                5: burst_short(number, tag);
                6: begin
                    // the framer knows this burst has no window, so it sends nothing until the timeout
                    burst_missing(number);
                    wait_until_cycle(accept_cycle_of[number] + timeout_value + 40);
                end
                7: begin
                    wait_cycles(64);
                    launch_window(-1, random_range(100, 700), new_tag(), 4);
                    wait_windows_idle();
                    wait_cycles(64);
                end
                default: begin
                    reg_read(REG_STATUS, data);
                    reg_read(REG_WINDOW_DISCARDS, data);
                end
            endcase
        end
    endtask

    // all resets at minimum length from random states
    task automatic test_reset_random();
        logic [31:0] data;
        int          number;
        int          tag;
        int          core;
        int          cfg;
        int          adc;
        read_tables();
        read_cases("workload", BASE_WORKLOAD);
        watchdog_ns = 6.0e6;
        start_block(1'b1);
        set_prefix(1024);
        set_timeout(3000);
        set_enable(1'b1);

        for (int round = 0; round < 5; round++) begin
            core = round == 0 || round >= 3;
            cfg = round == 1 || round >= 3;
            adc = round == 2 || round >= 3;
            random_traffic(random_range(1000, 12000));
            $display("RESET round %0d from a random state: core %0d, cfg %0d, adc %0d at cycle %0d, %0d outstanding",
                     round, core, cfg, adc, core_cycle, expect_queue.size());
            pulse_resets(core, cfg, adc, 200.0);
            wait_cycles(2 * CORE_GRACE + 4);
            wait_windows_idle();
            wait_cycles(64);
            ready_mode = READY_HIGH;
            wait (expect_queue.size() == 0);
            if (cfg) begin
                reg_expect(REG_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after rst_cfg_n");
                reg_expect(REG_PREFIX, 32'h100, 32'hFFFF_FFFF, "PREFIX after rst_cfg_n");
                reg_expect(REG_WINDOW_TIMEOUT, 32'hFFFF, 32'hFFFF_FFFF, "WINDOW_TIMEOUT after rst_cfg_n");
                reg_expect(REG_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE after rst_cfg_n");
            end
            if (core || adc) begin
                wait_cycles(8);
                reg_expect(REG_STATUS, cfg ? STATUS_OPEN : 32'h0, 32'hFF, "idle after the reset");
            end
            set_prefix(1024);
            set_timeout(3000);
            set_enable(1'b1);
            burst_probe(number, tag);
            if (round >= 2) begin
                burst_record(record_base(BASE_WORKLOAD, random_range(0, 7)), new_id(), number, tag);
            end
            drain("after a reset round");
        end
    endtask

    // tables, cases and acceptance for a run of its own
    task automatic start_alone(input int prefix, input int timeout);
        read_tables();
        read_cases("workload", BASE_WORKLOAD);
        watchdog_ns = 3.0e6;
        start_block(1'b1);
        set_prefix(prefix);
        set_timeout(timeout);
        set_enable(1'b1);
        ready_mode = READY_HIGH;
    endtask

    // windows of exactly 512 words and longer, one low word apart
    task automatic test_long_windows(input bit alone);
        int lengths [3];
        int numbers [3];
        int tags [3];
        int record;
        if (alone) begin
            start_alone(1280, 8000);
        end else begin
            read_cases("workload", BASE_WORKLOAD);
        end
        wait_windows_idle();
        drain("before long windows");
        set_prefix(1280);
        set_timeout(8000);
        set_enable(1'b1);
        ready_mode = READY_HIGH;
        lengths = '{513, 2100, 512};
        $display("WINDOWS three frames in windows of 513, 2100 and 512 words, one low word apart");

        // each descriptor goes in while the window ahead of its own is still high
        for (int k = 0; k < 3; k++) begin
            record = record_base(BASE_WORKLOAD, 3 * k + 1);
            tags[k] = new_tag();
            offer(KIND_CASE, record, new_id(), case_words[record][9:0], case_words[record][13:12], tags[k], 1'b0,
                  numbers[k]);
            wait_accepted(numbers[k]);
            if (k == 0) begin
                wait_cycles(random_range(40, 80));
            end
            launch_window(record + 8, lengths[k], tags[k], 1);
            wait_window_launched(tags[k]);
        end
        wait_windows_idle();
        wait_cycles(64);
        reg_expect(REG_WINDOW_DISCARDS, discards_expected, 32'hFFFF_FFFF, "words after the 512th start no window");
        drain("long windows");
    endtask

    // table reads and writes as soon as the tables open after an abort
    task automatic tables_after_abort();
        logic [31:0] data;
        logic [1:0]  response;
        int          code_word;
        int          twiddle_word;
        code_word = random_range(0, 255);
        twiddle_word = random_range(0, 511);
        wait_tables_open("after an abort with acceptance off");
        reg_write(REG_CTRL, 32'h100);
        table_read(TWIDDLE_TABLE + 12'(4 * twiddle_word), EXPECT_OKAY, data, response);
        if (data !== twiddle_image[twiddle_word]) begin
            miss($sformatf("twiddle copy 1 word %0d after an abort reads %h, expected %h", twiddle_word, data,
                           twiddle_image[twiddle_word]));
        end
        reg_write(REG_CTRL, 32'h000);
        table_read(TWIDDLE_TABLE + 12'(4 * twiddle_word), EXPECT_OKAY, data, response);
        if (data !== twiddle_image[twiddle_word]) begin
            miss($sformatf("twiddle copy 0 word %0d after an abort reads %h, expected %h", twiddle_word, data,
                           twiddle_image[twiddle_word]));
        end
        table_write(CODE_TABLE + 12'(4 * code_word), ~code_image[code_word], EXPECT_OKAY, response);
        table_read(CODE_TABLE + 12'(4 * code_word), EXPECT_OKAY, data, response);
        if (data !== ~code_image[code_word]) begin
            miss($sformatf("code word %0d written after an abort reads %h, expected %h", code_word, data,
                           ~code_image[code_word]));
        end
        table_write(CODE_TABLE + 12'(4 * code_word), code_image[code_word], EXPECT_OKAY, response);
        table_write(TWIDDLE_TABLE + 12'(4 * twiddle_word), twiddle_image[twiddle_word], EXPECT_OKAY, response);
        table_read(CODE_TABLE + 12'(4 * code_word), EXPECT_OKAY, data, response);
        if (data !== code_image[code_word]) begin
            miss($sformatf("code word %0d restored after an abort reads %h", code_word, data));
        end
    endtask

    // a frame aborted by rst_adc_n in each stage, and the next descriptor offered as the reset ends
    task automatic test_abort_restart(input bit alone);
        int     first;
        int     second;
        int     tag;
        int     second_tag;
        int     record;
        longint offset;
        int     lead;
        string  stage;
        if (alone) begin
            start_alone(1280, 30000);
        end else begin
            read_cases("workload", BASE_WORKLOAD);
        end
        wait_windows_idle();
        drain("before aborts with a restart");
        set_prefix(1280);
        set_timeout(30000);
        set_enable(1'b1);
        ready_mode = READY_HIGH;

        // Each offset counts from the last word at the pin. The specification's budget at 16 lags puts the
        // correlation in the first 8,576 cycles and the transform in the next 8,448.
        for (int s = 0; s < 3; s++) begin
            stage = s == 0 ? "early correlation" : s == 1 ? "late correlation" : "early transform";
            offset = s == 0 ? 700 : s == 1 ? 7800 : 9000;

            // The window follows the acceptance by the framer's minimum of 32 cycles and a little more.
            lead = 34 + 7 * s;

            // the frame to abort, with acceptance off in the transform so that the tables open at once
            burst_record(record_base(BASE_WORKLOAD, (s + 3) % 8), new_id(), first, tag);
            wait_window_finished(tag);
            if (s == 2) begin
                set_enable(1'b0);
            end
            wait_until_cycle(window_end_cycle[tag] + offset);
            set_expectation(first, KIND_ABORTED, -1);
            $display("RESTART rst_adc_n in the %s at cycle %0d, %0d cycles after the last word", stage, core_cycle, offset);
            pulse_resets(1'b0, 1'b0, 1'b1, 200.0);

            // the next frame's descriptor in the first cycle after the release, its window as early as allowed
            if (s == 2) begin
                tables_after_abort();
                set_enable(1'b1);
            end
            record = record_base(BASE_WORKLOAD, (3 * s + 1) % 8);
            second_tag = new_tag();
            offer(KIND_CASE, record, new_id(), case_words[record][9:0], case_words[record][13:12], second_tag, 1'b0,
                  second);
            wait_accepted(second);
            wait_cycles(lead);
            launch_window(record + 8, 512, second_tag, 1);
            wait_window_launched(second_tag);
            drain(stage);
        end
    endtask

    // rst_core_n in each clk_cfg cycle of a table read, then the same and a neighbouring word
    task automatic test_reset_in_flight(input bit alone);
        logic [31:0] data;
        logic [31:0] expected;
        logic [31:0] neighbour_expected;
        logic [11:0] address;
        logic [11:0] neighbour;
        logic [1:0]  response;
        int          word;
        int          number;
        int          tag;
        bit          copy;
        if (alone) begin
            start_alone(1280, 4000);
        end else begin
            read_cases("workload", BASE_WORKLOAD);
        end
        wait_windows_idle();
        drain("before resets in flight");
        set_enable(1'b0);
        wait_tables_open("before resets in flight");
        $display("INFLIGHT rst_core_n in each cycle of twiddle and code reads");
        for (int kind = 0; kind < 3; kind++) begin
            for (int cycle = 0; cycle < 7; cycle++) begin
                copy = kind == 1;
                reg_write(REG_CTRL, {23'h0, copy, 8'h00});
                if (kind < 2) begin
                    word = random_range(0, 510);
                    address = TWIDDLE_TABLE + 12'(4 * word);
                    neighbour = address + 12'd4;
                    expected = twiddle_image[word];
                    neighbour_expected = twiddle_image[word + 1];
                end else begin
                    word = random_range(0, 254);
                    address = CODE_TABLE + 12'(4 * word);
                    neighbour = address + 12'd4;
                    expected = code_image[word];
                    neighbour_expected = code_image[word + 1];
                end
                fork
                    begin
                        table_read(address, EXPECT_EITHER, data, response);
                        if (response === RESP_OKAY && data !== expected) begin
                            miss($sformatf("read of %h that met rst_core_n in cycle %0d returned %h with OKAY, expected %h",
                                           address, cycle, data, expected));
                        end
                    end
                    begin
                        @(posedge clk_cfg);
                        repeat (cycle) @(posedge clk_cfg);
                        #(random_range(500, 6000) / 1000.0);
                        pulse_resets(1'b1, 1'b0, 1'b0, 200.0);
                    end
                join
                wait_cycles(2 * CORE_GRACE + 4);
                wait_tables_open("after a reset in flight");

                // the first reads after the reset return their own words
                table_read(neighbour, EXPECT_OKAY, data, response);
                if (data !== neighbour_expected) begin
                    miss($sformatf("first read after a reset in flight: %h reads %h, expected %h", neighbour, data,
                                   neighbour_expected));
                end
                table_read(address, EXPECT_OKAY, data, response);
                if (data !== expected) begin
                    miss($sformatf("second read after a reset in flight: %h reads %h, expected %h", address, data, expected));
                end
            end
        end
        reg_write(REG_CTRL, 32'h0);

        // rst_core_n during a transform, then a frame on the same tables
        $display("INFLIGHT rst_core_n during a transform, then a new frame");
        set_prefix(1280);
        set_timeout(4000);
        set_enable(1'b1);
        ready_mode = READY_HIGH;
        burst_record(record_base(BASE_WORKLOAD, 6), new_id(), number, tag);
        wait_window_finished(tag);
        wait_cycles(9500);
        pulse_resets(1'b1, 1'b0, 1'b0, 200.0);
        wait_cycles(2 * CORE_GRACE + 4);
        burst_record(record_base(BASE_WORKLOAD, 4), new_id(), number, tag);
        drain("after a reset in a transform");
    endtask

    // a reset in one clk_core cycle around the FIFO write of a window's first or 512th word
    task automatic crossing_cycle_reset(input int which, input bit last, input int cycle, input bit frame,
                                        input logic [31:0] discards);
        int          cut;
        int          cut_tag;
        int          cut_record;
        int          number;
        int          tag;
        logic [15:0] cut_id;
        logic [15:0] next_frame_id;
        realtime     write_time;
        realtime     moment;
        real         period;
        string       name;
        string       outcome;
        name = which == 0 ? "rst_adc_n" : which == 1 ? "rst_core_n" : "rst_core_n and rst_adc_n";
        period = core_period_ps / 1000.0;
        wait_windows_idle();
        drain("before a crossing reset");

        // Offer the frame to cut and start its window. A window cut at its first word needs only enough words
        // to go on past the release and through the FIFO three times, so it is 64 words long.
        cut_record = record_base(BASE_WORKLOAD, random_range(0, 3));
        cut_id = new_id();
        cut_tag = new_tag();
        offer(KIND_CASE, cut_record, cut_id, case_words[cut_record][9:0], case_words[cut_record][13:12], cut_tag, 1'b0,
              cut);
        wait_accepted(cut);
        wait_cycles(random_range(36, 48));
        launch_window(cut_record + 8, last ? 512 : 64, cut_tag, 1);
        wait_window_launched(cut_tag);

        // assert the reset in the chosen cycle, counted from the clk_core cycle that holds the write
        write_time = window_pin_time[cut_tag] + 48.0 + (last ? 16.0 * 511 : 0.0);
        moment = write_time - core_phase(write_time) + cycle * period
                 + random_range(500, int'(period * 1000.0) - 1500) / 1000.0;
        #(moment - $realtime);
        pulse_resets(which != 0, 1'b0, which != 1, 200.0);

        // Offer the next descriptor at once. After a first-word reset it is armed while the rest of the cut
        // window streams through the FIFO, so a stale word that started or entered a fill would change its result.
        if (frame) begin
            burst_record(record_base(BASE_WORKLOAD, random_range(0, 3)), new_id(), number, tag);
        end else begin
            burst_probe(number, tag);
        end
        next_frame_id = next_id;
        drain("crossing reset");

        // check the cut frame and the discard count
        outcome = !id_seen.exists(cut_id) ? "no result" : kind_name(delivered_kind[cut_id]);
        if (which == 0 && outcome != "aborted") begin
            miss($sformatf("frame %h cut by rst_adc_n in cycle %0d of its %s word's write: %s, expected aborted", cut_id,
                           cycle, last ? "512th" : "first", outcome));
        end
        if (which != 0 && outcome != "no result") begin
            miss($sformatf("frame %h cut by %s in cycle %0d of its %s word's write: %s, expected no result", cut_id,
                           name, cycle, last ? "512th" : "first", outcome));
        end
        reg_expect(REG_WINDOW_DISCARDS, discards, 32'hFFFF_FFFF, "no window discarded around a crossing reset");
        $display("CROSSING %s in cycle %0d of the %s word's write: cut frame %s, then %s %s", name, cycle,
                 last ? "512th" : "first", outcome, frame ? "frame" : "probe",
                 id_seen.exists(next_frame_id) ? kind_name(delivered_kind[next_frame_id]) : "missing");
    endtask

    // rst_adc_n, rst_core_n and both in each clk_core cycle of the FIFO crossing of a window's first or 512th word
    task automatic test_crossing_resets(input bit alone);
        int          frame_cycle;
        logic [31:0] discards;
        if (alone) begin
            start_alone(1024, 65535);
        end else begin
            read_cases("workload", BASE_WORKLOAD);
        end
        wait_windows_idle();
        drain("before crossing resets");
        set_prefix(1024);
        set_enable(1'b1);
        ready_mode = READY_HIGH;
        reg_read(REG_WINDOW_DISCARDS, discards);

        // A write reaches the read side's sync_cell at the next clk_core edge (c1) and its second stage at c2.
        // The word is shown at c3, popped at c4 and written into the slot at c5, and the popped read pointer is
        // back through two clk_adc stages and the full flag before c8. A reset clears the write side at once and
        // the read side at the third clk_core edge after it, so cycles -2 to 7 clear the write side before the
        // write and up to the pointer's return, and the read side at each edge from c1 to c10.
        // Both resets together are swept at the first word only. At the 512th word they drop the same words as
        // rst_core_n alone, which takes precedence in the core, and that sweep would cost about 15,000 cycles.
        // Only rst_core_n lets the cut window's later words reach the FIFO after the release, so one of its
        // first-word steps is followed by a workload frame, whose estimate shows a stale or lost word.
        frame_cycle = random_range(-2, 7);
        for (int which = 0; which < 3; which++) begin
            for (int last = 0; last < (which < 2 ? 2 : 1); last++) begin
                for (int cycle = -2; cycle < 8; cycle++) begin
                    crossing_cycle_reset(which, last, cycle, which == 1 && last == 0 && cycle == frame_cycle, discards);
                end
            end
            $display("CROSSING %s in each cycle of the crossings: %0d results so far, %0d misses",
                     which == 0 ? "rst_adc_n" : which == 1 ? "rst_core_n" : "rst_core_n and rst_adc_n", results_seen,
                     misses);
        end
    endtask

    // clk_core edges from the first one up to a moment
    function automatic longint core_edges_by(input realtime moment);
        return longint'($floor((moment - 10.0) / (core_period_ps / 1000.0))) + 1;
    endfunction

    // time from the last clk_core edge to a moment
    function automatic real core_phase(input realtime moment);
        real period;
        period = core_period_ps / 1000.0;
        return (moment - 10.0) - period * $floor((moment - 10.0) / period);
    endfunction

    // Choose the clk_adc edge that starts the frame to abort, and the clk_adc cycles between the two windows,
    // so that their last words are written into the FIFO exactly gap clk_core cycles apart. A word is written
    // at the third clk_adc edge after the one that launches it, and each write is kept 1 ns from a clk_core
    // edge, so that the core takes the two words a fixed number of edges after their writes.
    task automatic plan_gap(input realtime clock_edge, input longint gap, output int delay, output longint adc_cycles);
        realtime first_write;
        realtime second_write;
        real     period;
        longint  nearest;
        period = core_period_ps / 1000.0;
        nearest = longint'($floor(gap * period / 16.0));
        for (int a = 0; a < 16; a++) begin
            first_write = clock_edge + 16.0 * (a + 1) + 16.0 * 511 + 48.0;
            for (longint m = nearest - 2; m <= nearest + 3; m++) begin
                second_write = first_write + 16.0 * m;
                if (core_edges_by(second_write) - core_edges_by(first_write) == gap
                    && core_phase(first_write) > 1.0 && core_phase(first_write) < period - 1.0
                    && core_phase(second_write) > 1.0 && core_phase(second_write) < period - 1.0) begin
                    delay = a;
                    adc_cycles = m;
                    return;
                end
            end
        end
        miss($sformatf("bench: no clk_adc edges give a gap of %0d cycles", gap));
        delay = 0;
        adc_cycles = nearest;
    endtask

    // Abort a frame early in its correlation with rst_adc_n, and start the next frame's correlation in each
    // cycle around the end that the aborted one would have had. At 16 lags a correlation ends about 8,465
    // cycles after it starts, short of the specification's budget of 8,576, so the gap between the two
    // windows' last words is swept from 8,464 to 8,466 cycles. The next frame is aborted in turn once its
    // correlation is over, so each step takes about one correlation and one transform.
    task automatic test_restart_gaps(input bit alone);
        int      first;
        int      second;
        int      first_tag;
        int      second_tag;
        int      first_record;
        int      second_record;
        int      delay;
        longint  gap;
        longint  adc_cycles;
        realtime second_edge;
        realtime adc_edge;
        if (alone) begin
            start_alone(1280, 30000);
        end else begin
            read_cases("workload", BASE_WORKLOAD);
        end
        wait_windows_idle();
        drain("before restart gaps");
        set_prefix(1280);
        set_timeout(30000);
        set_enable(1'b1);
        ready_mode = READY_HIGH;
        if (lags != 16) begin
            miss($sformatf("bench: the restart gaps are set for 16 lags, the block has %0d", lags));
        end

        for (int step = 0; step < 3; step++) begin
            gap = 8464 + step;
            first_record = record_base(BASE_WORKLOAD, (2 * step + 1) % 8);
            second_record = record_base(BASE_WORKLOAD, (2 * step + 4) % 8);

            // the frame to abort, its window on a planned clk_adc edge
            first_tag = new_tag();
            offer(KIND_CASE, first_record, new_id(), case_words[first_record][9:0], case_words[first_record][13:12],
                  first_tag, 1'b0, first);
            wait_accepted(first);
            wait_cycles(40);
            @(posedge clk_adc);
            adc_edge = $realtime;
            #(0.1);
            plan_gap(adc_edge, gap, delay, adc_cycles);
            launch_window(first_record + 8, 512, first_tag, low_words + delay);
            wait_window_finished(first_tag);
            if (window_pin_time[first_tag] - adc_edge - 16.0 * (delay + 1) > 0.01
                || adc_edge + 16.0 * (delay + 1) - window_pin_time[first_tag] > 0.01) begin
                miss($sformatf("bench: the window to abort for a gap of %0d started at %0.3f ns, not %0.3f ns", gap,
                               window_pin_time[first_tag], adc_edge + 16.0 * (delay + 1)));
            end
            wait_until_cycle(window_end_cycle[first_tag] + 100);
            set_expectation(first, KIND_ABORTED, -1);
            $display("GAPS rst_adc_n early in a correlation at cycle %0d, next window %0d clk_adc cycles behind for a gap of %0d",
                     core_cycle, adc_cycles, gap);
            pulse_resets(1'b0, 1'b0, 1'b1, 200.0);

            // the next frame, offered as the reset ends, its window on the planned edge
            second_tag = new_tag();
            offer(KIND_CASE, second_record, new_id(), case_words[second_record][9:0],
                  case_words[second_record][13:12], second_tag, 1'b0, second);
            wait_accepted(second);
            second_edge = window_pin_time[first_tag] + 16.0 * adc_cycles;
            if (second_edge - $realtime > 400.0) begin
                #(second_edge - $realtime - 400.0);
            end
            @(posedge clk_adc);
            adc_edge = $realtime;
            #(0.1);
            launch_window(second_record + 8, 512, second_tag, low_words + int'((second_edge - adc_edge) / 16.0) - 1);
            wait_window_launched(second_tag);
            if (window_pin_time[second_tag] - second_edge > 0.01 || second_edge - window_pin_time[second_tag] > 0.01) begin
                miss($sformatf("bench: the window for a gap of %0d started at %0.3f ns, not %0.3f ns", gap,
                               window_pin_time[second_tag], second_edge));
            end

            // Abort the next frame in its transform. A restart that took the old correlation's end skips its own
            // correlation and has already given its result by then.
            wait_window_finished(second_tag);
            wait_until_cycle(window_end_cycle[second_tag] + 9300);
            if (expect_index(second) >= 0) begin
                set_expectation(second, KIND_ABORTED, -1);
            end
            pulse_resets(1'b0, 1'b0, 1'b1, 200.0);
            drain("restart gap");
        end
    endtask
