`timescale 1ns / 1ps

module nprach_bank_tb;

    localparam real LINK_PERIOD = 16.276;
    localparam real LINK_START = 3.117;
    localparam longint LINK_PERIOD_PS = 16276;
    localparam int CASE_WORDS = 1 << 18;
    localparam int MAX_PREAMBLES = 64;
    localparam int MAX_GROUPS = 512;
    localparam int MAX_EVENTS = 64;
    localparam int MAX_RATES = 8;
    localparam int MAX_LINK_CYCLES = 1 << 25;
    localparam int FRAME_SAMPLES = 153600;
    localparam int REPORT_WINDOW = 614400;
    localparam int MAGIC = 32'h4E505243;
    localparam real LARGEST_POWER = 2.0 ** 40;

    // ports
    logic        clk_core;
    logic        clk_link;
    logic        rst_core_n;
    logic        rst_link_n;
    logic        scan_en;
    logic        scan_mode;
    logic [7:0]  scan_in;
    wire  [7:0]  scan_out;
    logic [31:0] link_data;
    logic [1:0]  link_tag;
    wire  [31:0] rpt_data;
    wire         rpt_valid;
    logic        rpt_ready;

    nprach_bank dut (
        .clk_core   (clk_core),
        .clk_link   (clk_link),
        .rst_core_n (rst_core_n),
        .rst_link_n (rst_link_n),
        .scan_en    (scan_en),
        .scan_mode  (scan_mode),
        .scan_in    (scan_in),
        .scan_out   (scan_out),
        .link_data  (link_data),
        .link_tag   (link_tag),
        .rpt_data   (rpt_data),
        .rpt_valid  (rpt_valid),
        .rpt_ready  (rpt_ready)
    );

    // case file
    logic [31:0] case_mem [0:CASE_WORDS-1];
    string case_name;
    int total_cycles;
    int first_sample_cycle;
    bit [31:0] noise_seed;
    int noise_bits;
    int preamble_count;
    int packet_count;
    int event_count;
    int expected_count;
    int latency_cycle;
    bit backpressure_case;
    bit random_ready;
    int first_words_expected;
    longint case_zero_ps;
    int case_core_ps;
    int preamble_base;
    int packet_base;
    int event_base;
    int expected_base;

    // preambles
    int unsigned preamble_fc [MAX_PREAMBLES];
    int preamble_offset [MAX_PREAMBLES];
    int preamble_size [MAX_PREAMBLES];
    int preamble_candidate [MAX_PREAMBLES];
    int preamble_cell [MAX_PREAMBLES];
    int preamble_format [MAX_PREAMBLES];
    int preamble_log2r [MAX_PREAMBLES];
    longint preamble_u0 [MAX_PREAMBLES];
    longint preamble_tau [MAX_PREAMBLES];
    int preamble_amplitude [MAX_PREAMBLES];
    int preamble_groups [MAX_PREAMBLES];
    int preamble_length [MAX_PREAMBLES];
    int preamble_prefix [MAX_PREAMBLES];
    byte unsigned preamble_subcarrier [MAX_PREAMBLES * MAX_GROUPS];
    bit [7:0] preamble_carriers [MAX_PREAMBLES];
    int preamble_timing_offset [MAX_PREAMBLES];
    longint preamble_end_cycle [MAX_PREAMBLES];

    // signal generator state
    int signal_group [MAX_PREAMBLES];
    longint signal_start [MAX_PREAMBLES];
    bit signal_active [MAX_PREAMBLES];
    int signal_position [MAX_PREAMBLES];
    bit [31:0] signal_phase [MAX_PREAMBLES];
    bit [31:0] signal_step [MAX_PREAMBLES];
    bit [31:0] noise_state;
    longint next_sample;
    int frame_position;
    int packet_index;
    int mark_cycle [MAX_EVENTS];
    int mark_count;
    int mark_index;

    // link period phases: from link cycle rate_cycle on, edges are rate_ps apart
    longint rate_cycle [MAX_RATES];
    longint rate_ps [MAX_RATES];
    int rate_count;
    longint link_edges;
    longint zero_edge;

    // twiddle table
    int quarter [0:64];
    int twiddle_cos [0:255];
    int twiddle_sin [0:255];

    // run state
    int link_cycle;
    bit link_started;
    bit monitor_on;
    int failures;
    int dump_samples;
    longint dump_from;
    bit verbose;
    real period_ns;
    real latency_start;
    real latency_end;
    bit latency_seen;
    bit finished;
    bit reset_released;
    real release_time;
    int first_words;

    // events
    longint link_zero_ps;
    longint action_time [2 * MAX_EVENTS];
    int action_target [2 * MAX_EVENTS];
    int action_change [2 * MAX_EVENTS];
    int action_count;
    bit ready_hold;

    // report checking
    int received;
    int expected_index;
    int stream_next [9];
    int detection_next;
    int found_checks;
    int spec_checks;
    int spec_skips;
    int period_detections [8];
    int period_best_power [8];
    bit period_best_on_preamble [8];
    bit period_any_on_preamble [8];
    bit previous_valid;
    bit previous_ready;
    logic [31:0] previous_data;
    bit reset_between;
    bit first_after_reset;
    bit [31:0] ready_state;

    task automatic fail(input string reason);
        failures++;
        if (failures <= 20)
            $display("BENCH FAIL %s", reason);
    endtask

    function automatic int saturate16(input longint value);
        if (value > 32767)
            return 32767;
        if (value < -32768)
            return -32768;
        return int'(value);
    endfunction

    // quarter-wave table and phasors
    task automatic build_twiddles();
        for (int i = 0; i <= 64; i++)
            quarter[i] = $rtoi(32767.0 * $sin(3.14159265358979323846 * i / 128.0) + 0.5);
        for (int k = 0; k < 256; k++) begin
            int r;
            r = k % 64;
            case (k / 64)
                0: begin twiddle_cos[k] = quarter[64 - r]; twiddle_sin[k] = quarter[r]; end
                1: begin twiddle_cos[k] = -quarter[r]; twiddle_sin[k] = quarter[64 - r]; end
                2: begin twiddle_cos[k] = -quarter[64 - r]; twiddle_sin[k] = -quarter[r]; end
                default: begin twiddle_cos[k] = quarter[r]; twiddle_sin[k] = -quarter[64 - r]; end
            endcase
        end
    endtask

    // hop pattern of one preamble
    task automatic build_hops(input int p);
        bit x1 [0:2911];
        bit x2 [0:2911];
        int hop_seed [0:127];
        int start;
        int n;

        for (int i = 0; i < 31; i++) begin
            x1[i] = (i == 0);
            x2[i] = preamble_cell[p][i];
        end
        for (int i = 0; i + 31 <= 2911; i++) begin
            x1[i + 31] = x1[i + 3] ^ x1[i];
            x2[i + 31] = x2[i + 3] ^ x2[i + 2] ^ x2[i + 1] ^ x2[i];
        end

        // f(t) with f(-1) = 0
        for (int t = 0; t < 128; t++) begin
            int sum;
            sum = 0;
            for (int i = 10 * t + 1; i <= 10 * t + 9; i++)
                if (x1[i + 1600] ^ x2[i + 1600])
                    sum += 1 << (i - 10 * t - 1);
            hop_seed[t] = ((t == 0 ? 0 : hop_seed[t - 1]) + sum % 11 + 1) % 12;
        end

        start = preamble_candidate[p] % 12;
        n = start;
        for (int g = 0; g < preamble_groups[p]; g++) begin
            case (g % 4)
                0: n = (g == 0) ? start : (start + hop_seed[g / 4]) % 12;
                2: n = (n < 6) ? n + 6 : n - 6;
                default: n = (n % 2 == 0) ? n + 1 : n - 1;
            endcase
            preamble_subcarrier[p * MAX_GROUPS + g] = byte'(preamble_offset[p] + 12 * (preamble_candidate[p] / 12) + n);
        end
    endtask

    function automatic longint group_start(input int p, input int g);
        return preamble_u0[p] + preamble_tau[p] + 64 * (longint'(g) * preamble_length[p] + 9600 * (g / 256));
    endfunction

    // link period from the edge of this link cycle to the next
    function automatic longint period_at(input longint cycle);
        longint period;
        period = LINK_PERIOD_PS;
        for (int r = 0; r < rate_count; r++)
            if (cycle >= rate_cycle[r])
                period = rate_ps[r];
        return period;
    endfunction

    // time of the edge of a link cycle after that of cycle 0
    function automatic longint cycle_ps(input longint cycle);
        longint total;
        longint from;
        longint period;
        total = 0;
        from = 0;
        period = LINK_PERIOD_PS;
        for (int r = 0; r < rate_count && rate_cycle[r] < cycle; r++) begin
            total += (rate_cycle[r] - from) * period;
            from = rate_cycle[r];
            period = rate_ps[r];
        end
        return total + (cycle - from) * period;
    endfunction

    // words in a reset and up to 8 link cycles after it are ignored
    function automatic bit near_reset(input longint cycle);
        for (int e = 0; e < event_count; e++) begin
            longint start;
            int kind;
            start = longint'(case_mem[event_base + 3 * e]);
            kind = case_mem[event_base + 3 * e + 1];
            if ((kind == 1 || kind == 2) && cycle >= start
                    && cycle <= start + longint'(case_mem[event_base + 3 * e + 2]) + 8)
                return 1'b1;
            if ((kind == 3 || kind == 5) && cycle >= start && cycle <= start + 8)
                return 1'b1;
        end
        return 1'b0;
    endfunction

    // carriers that the case's settings place on a preamble's frequency
    task automatic map_preamble(input int p);
        longint start_cycle;
        longint cleared;
        int channel [8];
        int nco [8];
        int offset;

        start_cycle = first_sample_cycle + 4 * preamble_u0[p];
        cleared = -1;
        for (int e = 0; e < event_count; e++) begin
            longint cycle;
            longint ends;
            int kind;
            cycle = longint'(case_mem[event_base + 3 * e]);
            kind = case_mem[event_base + 3 * e + 1];
            ends = cycle + ((kind == 2) ? longint'(case_mem[event_base + 3 * e + 2]) : 0);
            if ((kind == 2 || kind == 3) && cycle < start_cycle && ends > cleared)
                cleared = ends;
        end

        for (int c = 0; c < 8; c++) begin
            channel[c] = 0;
            nco[c] = 0;
        end
        offset = -2;
        for (int k = 0; k < packet_count; k++) begin
            longint cycle;
            logic [31:0] word;
            cycle = longint'(case_mem[packet_base + 2 * k]);
            word = case_mem[packet_base + 2 * k + 1];
            if (cycle > cleared && cycle < start_cycle && !near_reset(cycle)) begin
                if (word[31:24] == 8'h83)
                    offset = int'($signed(word[7:0]));
                if (!word[31] && word[27:24] == 4'd0)
                    channel[word[30:28]] = word[4:0];
                if (!word[31] && word[27:24] == 4'd1)
                    nco[word[30:28]] = word[15:0];
            end
        end

        preamble_carriers[p] = 8'd0;
        for (int c = 0; c < 8; c++) begin
            bit [31:0] frequency;
            frequency = (32'(channel[c]) << 27) + (32'(nco[c]) << 12);
            if (frequency == preamble_fc[p] || frequency - 32'h1000_0000 == preamble_fc[p])
                preamble_carriers[p][c] = 1'b1;
        end
        preamble_timing_offset[p] = offset;
    endtask

    task automatic load_case();
        string path;
        string folder;
        int handle;

        if (!$value$plusargs("case=%s", case_name)) begin
            fail("no +case=NAME given");
            return;
        end
        // the release 1.3 cases lie in the patched copy of the sources
        if (!$value$plusargs("cases=%s", folder))
            folder = "tests/cases";
        path = {folder, "/", case_name, ".hex"};
        handle = $fopen(path, "r");
        if (handle == 0) begin
            fail($sformatf("case file %s not found", path));
            return;
        end
        $fclose(handle);
        for (int i = 0; i < CASE_WORDS; i++)
            case_mem[i] = 32'd0;
        $readmemh(path, case_mem);

        if (case_mem[0] != MAGIC) begin
            fail($sformatf("case file %s has no magic word", path));
            return;
        end
        total_cycles = case_mem[1];
        first_sample_cycle = case_mem[2];
        noise_seed = case_mem[3];
        noise_bits = case_mem[4];
        preamble_count = case_mem[5];
        packet_count = case_mem[6];
        event_count = case_mem[7];
        expected_count = case_mem[8];
        latency_cycle = case_mem[9];
        backpressure_case = case_mem[10][0];
        random_ready = case_mem[10][1];
        first_words_expected = case_mem[11];
        case_zero_ps = longint'(case_mem[12]);
        case_core_ps = case_mem[13];
        preamble_base = 16;
        packet_base = preamble_base + 10 * preamble_count;
        event_base = packet_base + 2 * packet_count;
        expected_base = event_base + 3 * event_count;

        if (total_cycles <= 0 || total_cycles > MAX_LINK_CYCLES || preamble_count > MAX_PREAMBLES
                || event_count > MAX_EVENTS || expected_base + expected_count > CASE_WORDS
                || noise_bits > 16 || (noise_bits > 0 && noise_seed == 0)) begin
            fail($sformatf("case %s has a header out of range", case_name));
            return;
        end

        for (int k = 0; k < packet_count; k++) begin
            int cycle;
            cycle = case_mem[packet_base + 2 * k];
            if (k > 0 && cycle <= int'(case_mem[packet_base + 2 * k - 2]))
                fail($sformatf("packet %0d at link cycle %0d is out of order", k, cycle));
            if (cycle >= first_sample_cycle && (cycle - first_sample_cycle) % 4 == 0)
                fail($sformatf("packet %0d at link cycle %0d is on a sample cycle", k, cycle));
        end

        // misplaced frame marks, in link cycle order
        mark_count = 0;
        for (int e = 0; e < event_count; e++)
            if (case_mem[event_base + 3 * e + 1] == 6) begin
                int cycle;
                int i;
                cycle = case_mem[event_base + 3 * e];
                if (cycle < first_sample_cycle || (cycle - first_sample_cycle) % 4 != 0)
                    fail($sformatf("event %0d marks link cycle %0d, which carries no sample", e, cycle));
                i = mark_count;
                while (i > 0 && mark_cycle[i - 1] > cycle) begin
                    mark_cycle[i] = mark_cycle[i - 1];
                    i--;
                end
                mark_cycle[i] = cycle;
                mark_count++;
            end

        // link period phases, in link cycle order
        rate_count = 0;
        for (int e = 0; e < event_count; e++)
            if (case_mem[event_base + 3 * e + 1] == 7) begin
                int cycle;
                int period;
                cycle = case_mem[event_base + 3 * e];
                period = case_mem[event_base + 3 * e + 2];
                if (period < 10000 || period > 40000 || period % 2 != 0)
                    fail($sformatf("event %0d sets a link period of %0d ps", e, period));
                else if (rate_count > 0 && cycle <= rate_cycle[rate_count - 1])
                    fail($sformatf("event %0d sets the link period out of order", e));
                else if (rate_count == MAX_RATES)
                    fail($sformatf("event %0d is one link period change too many", e));
                else begin
                    rate_cycle[rate_count] = cycle;
                    rate_ps[rate_count] = period;
                    rate_count++;
                end
            end

        for (int p = 0; p < preamble_count; p++) begin
            int b;
            b = preamble_base + 10 * p;
            preamble_fc[p] = case_mem[b];
            preamble_offset[p] = case_mem[b + 1];
            preamble_size[p] = case_mem[b + 2];
            preamble_candidate[p] = case_mem[b + 3];
            preamble_cell[p] = case_mem[b + 4];
            preamble_format[p] = case_mem[b + 5];
            preamble_log2r[p] = case_mem[b + 6];
            preamble_u0[p] = longint'(case_mem[b + 7]);
            preamble_tau[p] = longint'(case_mem[b + 8]);
            preamble_amplitude[p] = case_mem[b + 9];
            preamble_groups[p] = 4 << preamble_log2r[p];
            preamble_length[p] = preamble_format[p] ? 384 : 336;
            preamble_prefix[p] = preamble_format[p] ? 64 : 16;
            if (preamble_log2r[p] > 7 || preamble_candidate[p] >= preamble_size[p])
                fail($sformatf("preamble %0d is out of range", p));
            build_hops(p);
            if ($test$plusargs("dump_hops"))
                for (int g = 0; g < preamble_groups[p]; g++)
                    $display("HOP %0d %0d %0d", p, g, preamble_subcarrier[p * MAX_GROUPS + g]);
            map_preamble(p);
            preamble_end_cycle[p] = first_sample_cycle + 4 * (group_start(p, preamble_groups[p] - 1) - preamble_tau[p])
                + 4 * 64 * preamble_length[p];
            signal_group[p] = 0;
            signal_start[p] = group_start(p, 0);
            signal_active[p] = 1'b0;
        end
    endtask

    // one input sample of the test signal
    function automatic logic [31:0] make_sample(input longint u);
        longint sum_i;
        longint sum_q;

        sum_i = 0;
        sum_q = 0;
        if (noise_bits > 0) begin
            noise_state ^= noise_state << 13;
            noise_state ^= noise_state >> 17;
            noise_state ^= noise_state << 5;
            sum_i = longint'((noise_state >> 16) & ((32'd1 << noise_bits) - 1)) - (longint'(1) << (noise_bits - 1));
            noise_state ^= noise_state << 13;
            noise_state ^= noise_state >> 17;
            noise_state ^= noise_state << 5;
            sum_q = longint'((noise_state >> 16) & ((32'd1 << noise_bits) - 1)) - (longint'(1) << (noise_bits - 1));
        end

        for (int p = 0; p < preamble_count; p++) begin
            if (!signal_active[p] && signal_group[p] < preamble_groups[p] && u == signal_start[p]) begin
                bit [31:0] subcarrier;
                subcarrier = 32'(preamble_subcarrier[p * MAX_GROUPS + signal_group[p]]);
                signal_step[p] = preamble_fc[p] + ((subcarrier - 32'd24) << 20);
                signal_phase[p] = (32'd0 - 32'(64 * preamble_prefix[p])) * signal_step[p];
                signal_position[p] = 0;
                signal_active[p] = 1'b1;
            end
            if (signal_active[p]) begin
                int m;
                m = signal_phase[p][31:24];
                sum_i += (longint'(preamble_amplitude[p]) * twiddle_cos[m]) >>> 15;
                sum_q += (longint'(preamble_amplitude[p]) * twiddle_sin[m]) >>> 15;
                signal_phase[p] += signal_step[p];
                signal_position[p]++;
                if (signal_position[p] == 64 * preamble_length[p]) begin
                    signal_active[p] = 1'b0;
                    signal_group[p]++;
                    signal_start[p] = group_start(p, signal_group[p]);
                end
            end
        end

        return {16'(saturate16(sum_i)), 16'(saturate16(sum_q))};
    endfunction

    // link word of one link cycle
    task automatic drive_link(input int cycle);
        if (cycle == first_sample_cycle + 4 * next_sample) begin
            logic [31:0] word;
            bit mark;
            word = make_sample(next_sample);
            mark = (frame_position == 0);
            while (mark_index < mark_count && mark_cycle[mark_index] < cycle)
                mark_index++;
            if (mark_index < mark_count && mark_cycle[mark_index] == cycle)
                mark = 1'b1;
            link_tag <= mark ? 2'd2 : 2'd1;
            link_data <= word;
            if (next_sample >= dump_from && next_sample < dump_from + dump_samples)
                $display("SAMPLE %0d %0d %08h", next_sample, mark ? 2 : 1, word);
            next_sample++;
            frame_position = (frame_position == FRAME_SAMPLES - 1) ? 0 : frame_position + 1;
        end else if (packet_index < packet_count && cycle == int'(case_mem[packet_base + 2 * packet_index])) begin
            link_tag <= 2'd3;
            link_data <= case_mem[packet_base + 2 * packet_index + 1];
            packet_index++;
        end else begin
            link_tag <= 2'd0;
            link_data <= 32'd0;
        end
    endtask

    function automatic longint now_ps();
        real present;
        present = $realtime;
        return longint'(present * 1000.0);
    endfunction

    // reset and ready events as timed actions
    task automatic add_action(input longint time_ps, input int target, input int change);
        int i;
        i = action_count;
        while (i > 0 && action_time[i - 1] > time_ps) begin
            action_time[i] = action_time[i - 1];
            action_target[i] = action_target[i - 1];
            action_change[i] = action_change[i - 1];
            i--;
        end
        action_time[i] = time_ps;
        action_target[i] = target;
        action_change[i] = change;
        action_count++;
    endtask

    task automatic build_actions();
        action_count = 0;
        for (int e = 0; e < event_count; e++) begin
            longint start_ps;
            longint end_ps;
            int kind;
            kind = case_mem[event_base + 3 * e + 1];
            start_ps = link_zero_ps + cycle_ps(longint'(case_mem[event_base + 3 * e])) + 1000;
            end_ps = link_zero_ps + cycle_ps(longint'(case_mem[event_base + 3 * e])
                                             + longint'(case_mem[event_base + 3 * e + 2])) + 1000;
            case (kind)
                1: begin add_action(start_ps, 1, 1); add_action(end_ps, 1, -1); end
                2: begin add_action(start_ps, 0, 1); add_action(end_ps, 0, -1); end
                3: begin add_action(start_ps, 0, 1); add_action(start_ps + 3000, 0, -1); end
                4: begin add_action(start_ps, 2, 1); add_action(end_ps, 2, -1); end
                5: begin add_action(start_ps, 1, 1); add_action(start_ps + 3000, 1, -1); end
                6, 7: ;
                default: fail($sformatf("event %0d has unknown kind %0d", e, kind));
            endcase
        end
    endtask

    task automatic run_actions();
        int holds [3];
        holds = '{0, 0, 0};
        for (int i = 0; i < action_count; i++) begin
            longint present;
            present = now_ps();
            if (action_time[i] > present)
                #(real'(action_time[i] - present) / 1000.0);
            holds[action_target[i]] += action_change[i];
            case (action_target[i])
                0: rst_core_n = (holds[0] == 0);
                1: rst_link_n = (holds[1] == 0);
                default: ready_hold = (holds[2] != 0);
            endcase
        end
    endtask

    // clocks
    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 8.68;
        clk_core = 1'b0;
        forever #(period_ns / 2.0) clk_core = ~clk_core;
    end

    // the period of each link cycle holds from its rising edge to the next
    initial begin
        clk_link = 1'b0;
        link_edges = 0;
        zero_edge = 0;
        #(LINK_START + LINK_PERIOD / 2.0);
        forever begin
            longint period;
            link_edges++;
            clk_link = 1'b1;
            period = (zero_edge > 0 && link_edges >= zero_edge) ? period_at(link_edges - zero_edge) : LINK_PERIOD_PS;
            #(real'(period) / 2000.0);
            clk_link = 1'b0;
            #(real'(period) / 2000.0);
        end
    end

    // every variable is set here, because netlist runs fill the rest at random
    task automatic clear_state();
        failures = 0;
        finished = 1'b0;
        monitor_on = 1'b0;
        link_started = 1'b0;
        link_cycle = -1000;
        received = 0;
        expected_index = 0;
        found_checks = 0;
        spec_checks = 0;
        spec_skips = 0;
        latency_seen = 1'b0;
        reset_released = 1'b0;
        release_time = 0.0;
        first_words = 0;
        latency_start = 0.0;
        latency_end = 0.0;
        ready_hold = 1'b0;
        action_count = 0;
        previous_valid = 1'b0;
        previous_ready = 1'b0;
        previous_data = 32'd0;
        reset_between = 1'b0;
        first_after_reset = 1'b1;
        next_sample = 0;
        frame_position = 0;
        packet_index = 0;
        mark_count = 0;
        mark_index = 0;
        rate_count = 0;
        detection_next = 0;
        for (int c = 0; c < 8; c++) begin
            period_detections[c] = 0;
            period_best_power[c] = -1;
            period_best_on_preamble[c] = 1'b0;
            period_any_on_preamble[c] = 1'b0;
        end
        for (int stream = 0; stream < 9; stream++)
            stream_next[stream] = 0;
    endtask

    // stimulus
    initial begin
        clear_state();
        rst_core_n = 1'b1;
        rst_link_n = 1'b1;
        rpt_ready = 1'b1;
        scan_en = 1'b0;
        scan_mode = 1'b0;
        scan_in = 8'd0;
        link_tag = 2'd0;
        link_data = 32'd0;
        verbose = $test$plusargs("verbose");
        if (!$value$plusargs("dump_samples=%d", dump_samples))
            dump_samples = 0;
        if (!$value$plusargs("dump_from=%d", dump_from))
            dump_from = 0;

        build_twiddles();
        load_case();
        if (failures != 0)
            finish_run();
        noise_state = noise_seed;
        ready_state = (noise_seed != 0) ? noise_seed : 32'd1;

        // watchdog
        fork
            begin
                #(LINK_PERIOD * 2000.0 + real'(cycle_ps(longint'(total_cycles))) / 1000.0);
                fail("watchdog: the run did not end");
                finish_run();
            end
        join_none

        // power-up reset
        // Both resets assert before the first clock edge, as at a chip's power-up,
        // and are released for four link edges and asserted again. A two-state
        // start can leave a reset synchronizer's output at 0, and with no falling
        // edge on it the registers behind a closed clock gate keep their random
        // start; the second assertion gives every synchronized reset that edge.
        #1;
        rst_core_n = 1'b0;
        rst_link_n = 1'b0;
        repeat (12) @(posedge clk_link);
        #1;
        rst_core_n = 1'b1;
        rst_link_n = 1'b1;
        repeat (4) @(posedge clk_link);
        #1;
        rst_core_n = 1'b0;
        rst_link_n = 1'b0;
        repeat (12) @(posedge clk_link);
        monitor_on = 1'b1;
        #1;
        rst_core_n = 1'b1;
        rst_link_n = 1'b1;
        repeat (16) @(posedge clk_link);
        link_zero_ps = now_ps() + LINK_PERIOD_PS;
        zero_edge = link_edges + 1;

        // a case that follows the link FIFO edge by edge states the clock edges it assumed
        if (case_zero_ps != 0 && (case_zero_ps != link_zero_ps || case_core_ps != $rtoi(period_ns * 1000.0 + 0.5)))
            fail($sformatf("clock edges differ from the case's: link cycle 0 at %0d ps, clk_core period %0d ps",
                           link_zero_ps, $rtoi(period_ns * 1000.0 + 0.5)));

        latency_start = real'(link_zero_ps + cycle_ps(longint'(latency_cycle))) / 1000.0;
        #1;
        drive_link(0);
        link_cycle = -1;
        link_started = 1'b1;

        build_actions();
        run_actions();
    end

    // one word a link cycle
    always @(posedge clk_link) begin
        if (link_started) begin
            link_cycle++;
            check_link_word();
            if (link_cycle == total_cycles) begin
                end_checks();
                finish_run();
            end
            drive_link(link_cycle + 1);
        end
    end

    // packet words at the edges around a reset
    always @(posedge rst_core_n or posedge rst_link_n) begin
        if (link_started) begin
            reset_released = 1'b1;
            release_time = $realtime;
        end
    end

    task automatic check_link_word();
        if (link_tag === 2'd3) begin
            if (rst_core_n !== 1'b1 || rst_link_n !== 1'b1) begin
                fail($sformatf("packet word %08h sampled in reset at link cycle %0d", link_data, link_cycle));
            end else if (reset_released) begin
                first_words++;
                $display("bench: packet word %08h at link cycle %0d, first edge after a reset, %0.3f ns after release",
                         link_data, link_cycle, $realtime - release_time);
            end
        end
        reset_released = 1'b0;
    endtask

    // report stream
    always @(posedge clk_core) begin
        if (monitor_on) begin
            if (rst_core_n !== 1'b1) begin
                if (rpt_valid !== 1'b0)
                    fail($sformatf("rpt_valid is %b in core reset at %0t", rpt_valid, $realtime));
                first_after_reset = 1'b1;
                previous_valid = 1'b0;
            end else begin
                if ($isunknown(rpt_valid))
                    fail($sformatf("rpt_valid unknown at %0t", $realtime));
                else if (rpt_valid && $isunknown(rpt_data))
                    fail($sformatf("rpt_data unknown while valid at %0t", $realtime));
                if (first_after_reset && rpt_valid !== 1'b0)
                    fail($sformatf("rpt_valid high in the first cycle after core reset at %0t", $realtime));
                if (previous_valid && !previous_ready && !reset_between) begin
                    if (rpt_valid !== 1'b1)
                        fail($sformatf("rpt_valid fell before word %08h was taken at %0t", previous_data, $realtime));
                    else if (rpt_data !== previous_data)
                        fail($sformatf("rpt_data changed from %08h to %08h before it was taken at %0t",
                                       previous_data, rpt_data, $realtime));
                end
                if (rpt_valid === 1'b1 && rpt_ready)
                    take_word(rpt_data);
                first_after_reset = 1'b0;
                previous_valid = (rpt_valid === 1'b1);
                previous_ready = rpt_ready;
                previous_data = rpt_data;
            end
            reset_between = 1'b0;
        end
    end

    always @(negedge rst_core_n) begin
        reset_between = 1'b1;
        first_after_reset = 1'b1;
        if (monitor_on) begin
            #0.5;
            if (rpt_valid !== 1'b0)
                fail($sformatf("rpt_valid did not fall with core reset at %0t", $realtime));
        end
    end

    // report ready
    always @(posedge clk_core) begin
        bit ready;
        ready = 1'b1;
        if (random_ready) begin
            ready_state ^= ready_state << 13;
            ready_state ^= ready_state >> 17;
            ready_state ^= ready_state << 5;
            ready = ready_state[16];
        end
        if (ready_hold)
            ready = 1'b0;
        rpt_ready <= ready;
    end

    // preamble behind a detection
    function automatic int find_preamble(input int carrier, input int code, input int cycle);
        int best;
        best = -1;
        for (int p = 0; p < preamble_count; p++)
            if (preamble_carriers[p][carrier] && preamble_offset[p] + preamble_candidate[p] == code
                    && preamble_end_cycle[p] <= cycle && cycle - preamble_end_cycle[p] < REPORT_WINDOW)
                if (best < 0 || preamble_end_cycle[p] > preamble_end_cycle[best])
                    best = p;
        return best;
    endfunction

    function automatic real power_value(input int field);
        if (field < 1024)
            return real'(field);
        return real'(field % 1024) * (2.0 ** (field / 1024));
    endfunction

    // power of a preamble from |T| = 5 A, 24-bit terms, three coherent hop terms and the engine's shifts
    function automatic real preamble_power(input int p);
        real term;
        real level;
        term = 25.0 * real'(preamble_amplitude[p]) * real'(preamble_amplitude[p]) / 256.0;
        if (term > 2.0 ** 23)
            term = 2.0 ** 23;
        level = 3.0 * term / 16.0;
        return (level * level < LARGEST_POWER) ? level * level : LARGEST_POWER;
    endfunction

    // timing advance and code against the preamble
    task automatic check_detection(input logic [31:0] word);
        int carrier;
        int code;
        int bin;
        int power;
        int p;

        carrier = word[31:29];
        code = word[28:23];
        bin = word[22:15];
        power = word[14:0];
        p = find_preamble(carrier, code, link_cycle);
        if (p >= 0 && power_value(power) < preamble_power(p) / 64.0) begin
            p = -1;
            spec_skips++;
        end
        if (p >= 0) begin
            real delay;
            real difference;
            int bin_count;
            bin_count = preamble_format[p] ? 256 : 64;
            delay = preamble_tau[p] / 16.0;
            if (preamble_timing_offset[p] != -2 || delay > bin_count - 1) begin
                spec_skips++;
            end else begin
                difference = bin - delay;
                if (difference >= 128.0)
                    difference -= 256.0;
                if (difference < -128.0)
                    difference += 256.0;
                if (difference > 2.0 || difference < -2.0)
                    fail($sformatf("detection %08h: bin %0d, preamble %0d delay is %0.2f bins",
                                   word, bin, p, delay));
                spec_checks++;
            end
        end

        // strongest detection of the period
        if (power > period_best_power[carrier]) begin
            period_best_power[carrier] = power;
            period_best_on_preamble[carrier] = (p >= 0);
        end else if (power == period_best_power[carrier] && p >= 0) begin
            period_best_on_preamble[carrier] = 1'b1;
        end
        if (p >= 0)
            period_any_on_preamble[carrier] = 1'b1;
    endtask

    task automatic end_period(input logic [31:0] word);
        int carrier;
        int dropped;
        int found;

        carrier = word[31:29];
        dropped = word[22:15];
        found = word[13:0];
        if (word[28:23] == 6'd48) begin
            if (dropped < 255 && found < 16383 && period_detections[carrier] + dropped != found)
                fail($sformatf("end of period %08h: %0d detections received and %0d dropped, %0d found",
                               word, period_detections[carrier], dropped, found));
            if ((dropped == 255 || found == 16383) && period_detections[carrier] + dropped > found)
                fail($sformatf("end of period %08h: %0d detections received and %0d dropped, %0d found",
                               word, period_detections[carrier], dropped, found));
            found_checks++;
            if (!backpressure_case && period_any_on_preamble[carrier] && !period_best_on_preamble[carrier])
                fail($sformatf("end of period %08h: the strongest detection of carrier %0d is on no preamble's code",
                               word, carrier));
        end
        period_detections[carrier] = 0;
        period_best_power[carrier] = -1;
        period_best_on_preamble[carrier] = 1'b0;
        period_any_on_preamble[carrier] = 1'b0;
    endtask

    // a word's stream: its carrier, or the global slot
    function automatic int stream_of(input logic [31:0] word);
        return (word[28:23] >= 6'd51) ? 8 : int'(word[31:29]);
    endfunction

    function automatic int next_in_stream(input int stream, input int from);
        int i;
        i = from;
        while (i < expected_count && stream_of(case_mem[expected_base + i]) != stream)
            i++;
        return i;
    endfunction

    // back-pressure: detections may be dropped, each stream keeps its order
    task automatic match_backpressure(input logic [31:0] word);
        int stream;
        int i;
        logic [31:0] expected;

        stream = stream_of(word);
        i = next_in_stream(stream, stream_next[stream]);
        if (word[28:23] < 6'd48) begin
            while (i < expected_count && case_mem[expected_base + i] !== word
                    && case_mem[expected_base + i][28:23] < 6'd48)
                i = next_in_stream(stream, i + 1);
            if (i < expected_count && case_mem[expected_base + i] === word && i >= detection_next) begin
                stream_next[stream] = i + 1;
                detection_next = i + 1;
            end else begin
                fail($sformatf("detection %08h at link cycle %0d is not next in the expected words",
                               word, link_cycle));
            end
        end else begin
            while (i < expected_count && case_mem[expected_base + i][28:23] < 6'd48)
                i = next_in_stream(stream, i + 1);
            if (i >= expected_count) begin
                fail($sformatf("status word %08h at link cycle %0d, none expected", word, link_cycle));
            end else begin
                expected = case_mem[expected_base + i];
                if (word[28:23] == 6'd48 ? ({word[31:23], word[14:0]} !== {expected[31:23], expected[14:0]})
                                         : (word !== expected))
                    fail($sformatf("status word %08h, expected %08h", word, expected));
                stream_next[stream] = i + 1;
            end
        end
    endtask

    task automatic take_word(input logic [31:0] word);
        int code;
        code = word[28:23];
        if (verbose)
            $display("WORD %0d %08h carrier %0d code %0d field %0d low %0d at link cycle %0d",
                     received, word, word[31:29], code, word[22:15], word[14:0], link_cycle);
        received++;

        // against the expected words
        if (!backpressure_case) begin
            if (expected_index >= expected_count)
                fail($sformatf("word %08h at link cycle %0d, none expected", word, link_cycle));
            else if (word !== case_mem[expected_base + expected_index])
                fail($sformatf("word %0d is %08h, expected %08h", expected_index, word,
                               case_mem[expected_base + expected_index]));
            expected_index++;
        end else begin
            match_backpressure(word);
        end

        // own checks
        if (code < 48) begin
            period_detections[word[31:29]]++;
            check_detection(word);
        end else if (code == 48 || code == 49) begin
            end_period(word);
            if (code == 48 && latency_cycle != 0 && link_cycle >= latency_cycle) begin
                latency_end = $realtime;
                latency_seen = 1'b1;
            end
        end else if (code > 53) begin
            fail($sformatf("word %08h has an unused code", word));
        end else if (code >= 51 && word[31:29] != 3'd0) begin
            fail($sformatf("global status word %08h does not carry carrier 0", word));
        end
    endtask

    task automatic end_checks();
        if (!backpressure_case) begin
            if (rpt_valid === 1'b1 && expected_index >= expected_count)
                fail($sformatf("word %08h is offered at the end, none expected", rpt_data));
            if (expected_index < expected_count)
                fail($sformatf("%0d words received, %0d expected; next expected %08h", received, expected_count,
                               case_mem[expected_base + expected_index]));
        end else begin
            for (int stream = 0; stream < 9; stream++)
                for (int i = next_in_stream(stream, stream_next[stream]); i < expected_count;
                        i = next_in_stream(stream, i + 1))
                    if (case_mem[expected_base + i][28:23] >= 6'd48) begin
                        fail($sformatf("status word %08h was not received", case_mem[expected_base + i]));
                        break;
                    end
            if (rpt_valid === 1'b1 && !ready_hold)
                fail($sformatf("word %08h is offered at the end", rpt_data));
        end
        if (first_words != first_words_expected)
            fail($sformatf("%0d packet words in the first link cycle after a reset, the case gives %0d",
                           first_words, first_words_expected));
        for (int c = 0; c < 8; c++)
            if (period_detections[c] != 0)
                fail($sformatf("carrier %0d has %0d detections without an end-of-period word",
                               c, period_detections[c]));
        if (latency_cycle != 0) begin
            if (!latency_seen)
                fail("no end-of-period word after the latency reference");
            else
                $display("FIGURE report_latency_cycles %0d", $rtoi((latency_end - latency_start) / period_ns + 0.5));
        end
        $display("bench: case %s, %0d link cycles, %0d samples, %0d of %0d words", case_name, total_cycles,
                 next_sample, received, expected_count);
        $display("bench: %0d period counts, %0d timing advances checked, %0d not checked", found_checks,
                 spec_checks, spec_skips);
    endtask

    task automatic finish_run();
        if (finished)
            return;
        finished = 1'b1;
        if (failures == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %0d failures in case %s", failures, case_name);
        $finish;
    endtask

endmodule
