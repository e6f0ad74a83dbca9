// ============================================================================
// penkridge_cfr_tb.sv - self-checking testbench of penkridge_cfr
// ============================================================================

`timescale 1ns / 1ps

module penkridge_cfr_tb;

    // ------------------------------------------------------------------------
    // Sizes and rules
    // ------------------------------------------------------------------------

    localparam int MAX_CYCLES     = 65536;
    localparam int MAX_RECORDS    = 65536;
    localparam int MAX_EPOCHS     = 256;
    localparam int MAX_BOUNDARIES = 4096;
    localparam int TAIL_CYCLES    = 512;
    localparam int WATCHDOG_SLACK = 1024;
    localparam int REPORT_LINES   = 20;

    localparam int LANES          = 2;
    localparam int SLOT_CYCLES    = 448;
    localparam int DRAIN_OFFSET   = 24;
    localparam int WINDOW_SAMPLES = 256;
    localparam int WINDOW_BEATS   = 259;
    localparam int STATUS_CYCLE   = 445;
    localparam int PURSUIT_LIMIT  = 447;
    localparam int RESET_QUIET    = 4;

    // ------------------------------------------------------------------------
    // Block under test
    // ------------------------------------------------------------------------

    logic        clk           = 1'b0;
    logic        rst_n         = 1'b0;
    logic [31:0] s_axis_tdata  = '0;
    logic        s_axis_tvalid = 1'b0;
    logic        s_axis_tuser  = 1'b0;
    logic        s_axis_tlast  = 1'b0;
    wire  [31:0] m_axis_tdata;
    wire         m_axis_tvalid;
    wire         m_axis_tuser;
    wire         m_axis_tlast;
    logic        scan_en       = 1'b0;
    logic [7:0]  scan_in       = '0;
    wire  [7:0]  scan_out;

    penkridge_cfr dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tuser  (s_axis_tuser),
        .s_axis_tlast  (s_axis_tlast),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tuser  (m_axis_tuser),
        .m_axis_tlast  (m_axis_tlast),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // ------------------------------------------------------------------------
    // Case files
    // ------------------------------------------------------------------------

    // Each word is one bit wider than its file line and preset with the top bit
    // set, because $readmemh clears that bit only in the words it loads.
    logic [39:0] stimulus [0:MAX_CYCLES];
    logic [99:0] expected [0:MAX_RECORDS];

    string test_name;
    real   period_ns = 1.1626;
    int    cycles;
    int    records;
    int    epochs;
    int    total_cycles;

    // per cycle: length of the rst_n low run ending there, and the epoch
    int low_run  [0:MAX_CYCLES + TAIL_CYCLES];
    int epoch_of [0:MAX_CYCLES + TAIL_CYCLES];

    // acceptance rule: port cycle of every accepted sample and boundary
    int accept_cycle   [0:MAX_CYCLES - 1];
    int accept_first   [0:MAX_EPOCHS - 1];
    int accept_count   [0:MAX_EPOCHS - 1];
    int boundary       [0:MAX_BOUNDARIES - 1];
    int boundary_first [0:MAX_EPOCHS - 1];
    int boundary_count [0:MAX_EPOCHS - 1];
    int record_first   [0:MAX_EPOCHS - 1];
    int record_count   [0:MAX_EPOCHS - 1];
    bit epoch_opened   [0:MAX_EPOCHS - 1];

    // ------------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------------

    int failures      = 0;
    int printed       = 0;
    int beats_seen    = 0;
    int beats_cut     = 0;
    int windows_seen  = 0;
    int pick_figure   = -1;
    int latency_figure = -1;
    int window_figure = -1;
    bit finished      = 1'b0;

    function automatic void fail(input string reason);
        failures++;
        if (printed < REPORT_LINES) begin
            $display("MISMATCH %s", reason);
        end else if (printed == REPORT_LINES) begin
            $display("MISMATCH further lines suppressed");
        end
        printed++;
    endfunction

    // A figure with nothing to measure is left out rather than printed as a
    // number, because a reader of the figures would take any number as real.
    function automatic void print_figure(input string name, input int value);
        if (value < 0) begin
            $display("NOTE figure %s not measured in this run", name);
        end else begin
            $display("FIGURE %s %0d", name, value);
        end
    endfunction

    task automatic finish_run();
        if (finished) begin
            return;
        end
        finished = 1'b1;
        print_figure("pick_cycles", pick_figure);
        print_figure("latency_cycles", latency_figure);
        print_figure("window_cycles", window_figure);
        $display("SUMMARY test %s cycles %0d records %0d epochs %0d windows %0d beats %0d cut %0d failures %0d",
                 test_name, cycles, records, epochs, windows_seen, beats_seen, beats_cut, failures);
        if (failures == 0) begin
            $display("BENCH PASS");
            $finish;
        end else begin
            $display("BENCH FAIL");
            $fatal(1, "penkridge_cfr_tb: %0d checks failed in test %s", failures, test_name);
        end
    endtask

    // ------------------------------------------------------------------------
    // Loading
    // ------------------------------------------------------------------------

    function automatic bit file_exists(input string path);
        int handle;
        handle = $fopen(path, "r");
        if (handle == 0) begin
            return 1'b0;
        end
        $fclose(handle);
        return 1'b1;
    endfunction

    // Returns the number of entries after the header, or -1 when the file is
    // missing, empty, or its length disagrees with its header.
    function automatic int load_stimulus(input string path);
        int count;
        for (int index = 0; index <= MAX_CYCLES; index++) begin
            stimulus[index] = {1'b1, 39'd0};
        end
        if (!file_exists(path)) begin
            fail($sformatf("case file %s is missing", path));
            return -1;
        end
        $readmemh(path, stimulus);
        if (stimulus[0][39]) begin
            fail($sformatf("case file %s is empty", path));
            return -1;
        end
        count = int'(stimulus[0][31:0]);
        if (count < 1 || count > MAX_CYCLES) begin
            fail($sformatf("case file %s declares %0d cycles", path, count));
            return -1;
        end
        if (stimulus[count][39] || (count < MAX_CYCLES && !stimulus[count + 1][39])) begin
            fail($sformatf("case file %s does not hold the %0d cycles it declares", path, count));
            return -1;
        end
        return count;
    endfunction

    function automatic int load_expected(input string path);
        int count;
        for (int index = 0; index <= MAX_RECORDS; index++) begin
            expected[index] = {1'b1, 99'd0};
        end
        if (!file_exists(path)) begin
            fail($sformatf("case file %s is missing", path));
            return -1;
        end
        $readmemh(path, expected);
        if (expected[0][99]) begin
            fail($sformatf("case file %s is empty", path));
            return -1;
        end
        count = int'(expected[0][31:0]);
        if (count < 1 || count > MAX_RECORDS) begin
            fail($sformatf("case file %s declares %0d records", path, count));
            return -1;
        end
        if (expected[count][99] || (count < MAX_RECORDS && !expected[count + 1][99])) begin
            fail($sformatf("case file %s does not hold the %0d records it declares", path, count));
            return -1;
        end
        return count;
    endfunction

    // ------------------------------------------------------------------------
    // Stimulus analysis
    // ------------------------------------------------------------------------

    function automatic bit reset_low(input int cycle);
        if (cycle >= cycles) begin
            return !stimulus[cycles][35];
        end
        return !stimulus[cycle + 1][35];
    endfunction

    // Follows the reset and the input rate rule over the whole stimulus, so
    // that every epoch gets its boundaries and every accepted sample its cycle.
    function automatic bit analyse_stimulus();
        int      epoch;
        int      accepted_total;
        int      boundaries;
        int      run;
        int      recent_count;
        bit      accepted;
        bit      sample;
        bit      [5:0] recent;
        logic    [39:0] line;

        if (!stimulus[1][39] && stimulus[1][35]) begin
            fail("stimulus does not begin in reset");
            return 1'b0;
        end

        epoch = -1;
        accepted_total = 0;
        boundaries = 0;
        run = 0;
        recent = '0;
        for (int cycle = 0; cycle < total_cycles; cycle++) begin
            if (reset_low(cycle)) begin
                run++;
                recent = '0;
            end else begin
                if (run > 0) begin
                    epoch++;
                    if (epoch >= MAX_EPOCHS) begin
                        fail("stimulus has more epochs than the testbench holds");
                        return 1'b0;
                    end
                    accept_first[epoch] = accepted_total;
                    accept_count[epoch] = 0;
                    boundary_first[epoch] = boundaries;
                    boundary_count[epoch] = 0;
                end
                run = 0;
                if (cycle < cycles) begin
                    line = stimulus[cycle + 1];
                    sample = line[34] && !line[33];
                    recent_count = 0;
                    for (int bit_index = 0; bit_index < 6; bit_index++) begin
                        recent_count += int'(recent[bit_index]);
                    end
                    accepted = sample && recent_count < 4;
                    recent = {recent[4:0], accepted};
                    if (accepted) begin
                        accept_cycle[accepted_total] = cycle;
                        accepted_total++;
                        accept_count[epoch]++;
                        if (accept_count[epoch] % WINDOW_SAMPLES == 0) begin
                            if (boundaries >= MAX_BOUNDARIES) begin
                                fail("stimulus has more windows than the testbench holds");
                                return 1'b0;
                            end
                            boundary[boundaries] = cycle;
                            boundaries++;
                            boundary_count[epoch]++;
                        end
                    end
                end else begin
                    recent = {recent[4:0], 1'b0};
                end
            end
            low_run[cycle] = run;
            epoch_of[cycle] = epoch;
        end
        epochs = epoch + 1;
        if (epochs == 0) begin
            fail("stimulus never releases reset");
            return 1'b0;
        end
        return 1'b1;
    endfunction

    function automatic int drain_start(input int epoch, input int window);
        if (window + 2 >= boundary_count[epoch]) begin
            return -1;
        end
        return boundary[boundary_first[epoch] + window + 2] + DRAIN_OFFSET;
    endfunction

    function automatic int beat_offset(input int position);
        if (position < WINDOW_SAMPLES) begin
            return 7 * (position / 4) + position % 4;
        end
        return STATUS_CYCLE + position - WINDOW_SAMPLES;
    endfunction

    // ------------------------------------------------------------------------
    // Expected list analysis
    // ------------------------------------------------------------------------

    // Splits the records by epoch and checks each against the beat layout and
    // the acceptance rule, so that a case that disagrees with the rules fails.
    function automatic void analyse_expected();
        int          previous;
        int          epoch;
        int          index;
        int          window;
        int          position;
        int          sample_index;
        int          input_cycle;
        logic [99:0] record;

        for (int each = 0; each < MAX_EPOCHS; each++) begin
            record_first[each] = 1;
            record_count[each] = 0;
            epoch_opened[each] = 1'b0;
        end

        previous = 0;
        for (int number = 1; number <= records; number++) begin
            record = expected[number];
            epoch = int'(record[95:88]);
            if (epoch < previous || epoch >= epochs) begin
                fail($sformatf("case record %0d has epoch %0d after epoch %0d of %0d", number, epoch, previous, epochs));
                return;
            end
            if (record_count[epoch] == 0) begin
                record_first[epoch] = number;
            end
            record_count[epoch]++;
            previous = epoch;

            index = record_count[epoch] - 1;
            window = index / WINDOW_BEATS;
            position = index % WINDOW_BEATS;
            input_cycle = int'(record[87:68]);
            if (drain_start(epoch, window) < 0) begin
                fail($sformatf("case record %0d: window %0d of epoch %0d is never drained by its stimulus", number, window, epoch));
            end
            if (position < WINDOW_SAMPLES) begin
                sample_index = WINDOW_SAMPLES * window + position;
                if (record[67] || record[66] != (position == WINDOW_SAMPLES - 1)) begin
                    fail($sformatf("case record %0d: sample %0d has TUSER %b TLAST %b", number, position, record[67], record[66]));
                end else if (sample_index >= accept_count[epoch]
                             || accept_cycle[accept_first[epoch] + sample_index] != input_cycle) begin
                    fail($sformatf("case record %0d: sample %0d of window %0d accepted in cycle %0d, by the rate rule %0d",
                                   number, position, window, input_cycle,
                                   sample_index < accept_count[epoch] ? accept_cycle[accept_first[epoch] + sample_index] : -1));
                end
            end else if (!record[67] || record[66] != (position == WINDOW_BEATS - 1) || input_cycle != 0) begin
                fail($sformatf("case record %0d: status word %0d has TUSER %b TLAST %b cycle %0d",
                               number, position - WINDOW_SAMPLES, record[67], record[66], input_cycle));
            end
        end
    endfunction

    // ------------------------------------------------------------------------
    // Output checking
    // ------------------------------------------------------------------------

    int          live_epoch     = -1;
    bit          stimulus_over  = 1'b0;
    int          beat_index     = 0;
    int          window_start   = 0;
    int          previous_start = -1;
    int          overdue_index  = -1;
    logic [31:0] status_word [0:2];

    function automatic void close_epoch(input bit by_reset);
        int missing;
        missing = record_count[live_epoch] - beat_index;
        if (missing > 0) begin
            if (by_reset) begin
                beats_cut += missing;
                $display("NOTE epoch %0d: %0d of %0d beats seen, %0d cut off by reset",
                         live_epoch, beat_index, record_count[live_epoch], missing);
            end else begin
                fail($sformatf("epoch %0d: %0d of %0d beats seen when the stimulus ended",
                               live_epoch, beat_index, record_count[live_epoch]));
            end
        end
        live_epoch = -1;
    endfunction

    function automatic void open_epoch(input int epoch);
        live_epoch = epoch;
        beat_index = 0;
        previous_start = -1;
        overdue_index = -1;
        epoch_opened[epoch] = 1'b1;
    endfunction

    // Word 1 holds the RTL's own cycle counts, held to the specification's
    // bounds here rather than to the model.
    function automatic void check_status(input int window);
        int found;
        int loaded;
        int longest;
        int pursuit;
        int bound;
        found = int'(status_word[0][23:16]);
        loaded = found < 24 ? found : 24;
        bound = 10 + (loaded + LANES - 1) / LANES;
        longest = int'(status_word[1][19:12]);
        pursuit = int'(status_word[1][28:20]);
        if (longest > pick_figure) begin
            pick_figure = longest;
        end
        if (status_word[2][0]) begin
            if (longest != 0 || pursuit != 0) begin
                fail($sformatf("epoch %0d window %0d: uncorrected, but longest iteration %0d and pursuit cycles %0d",
                               live_epoch, window, longest, pursuit));
            end
        end else begin
            if (longest > bound) begin
                fail($sformatf("epoch %0d window %0d: longest iteration %0d cycles, bound %0d for %0d found",
                               live_epoch, window, longest, bound, found));
            end
            if (pursuit > PURSUIT_LIMIT) begin
                fail($sformatf("epoch %0d window %0d: pursuit cycles %0d over %0d",
                               live_epoch, window, pursuit, PURSUIT_LIMIT));
            end
        end
    endfunction

    function automatic bit steady_pair(input int epoch, input int window);
        int first;
        first = boundary_first[epoch] + window + 2;
        return window + 3 < boundary_count[epoch] && boundary[first + 1] - boundary[first] == SLOT_CYCLES;
    endfunction

    function automatic void compare_beat(input int cycle, input int window, input int position);
        logic [99:0] record;
        logic [31:0] mask;
        logic [31:0] data;
        bit          user;
        bit          last;
        int          latency;
        record = expected[record_first[live_epoch] + beat_index];
        mask = record[63:32];
        data = record[31:0];
        user = record[67];
        last = record[66];
        if (((m_axis_tdata ^ data) & mask) != 32'd0 || m_axis_tuser != user || m_axis_tlast != last) begin
            fail($sformatf("epoch %0d window %0d beat %0d cycle %0d: got %h user %b last %b, expected %h mask %h user %b last %b",
                           live_epoch, window, position, cycle, m_axis_tdata, m_axis_tuser, m_axis_tlast,
                           data, mask, user, last));
        end
        if (!user) begin
            latency = cycle - int'(record[87:68]);
            if (latency > latency_figure) begin
                latency_figure = latency;
            end
        end
    endfunction

    // Called with the clock low, when the outputs hold the beat that the next
    // rising edge transfers (output cycle "cycle").
    function automatic void observe(input int cycle);
        int  epoch;
        int  window;
        int  position;
        int  due;
        bit  beat;

        beat = m_axis_tvalid;

        // before the first reset takes hold the block is undefined
        if (epoch_of[cycle] < 0 && low_run[cycle] <= RESET_QUIET) begin
            return;
        end

        // quiet from the fourth cycle after rst_n is first sampled low
        if (low_run[cycle] > RESET_QUIET) begin
            if (live_epoch >= 0) begin
                close_epoch(1'b1);
            end
            if (beat) begin
                fail($sformatf("beat in cycle %0d while in reset", cycle));
            end
            return;
        end

        epoch = epoch_of[cycle];
        if (stimulus_over) begin
            if (beat) begin
                fail($sformatf("beat in cycle %0d after the stimulus ended", cycle));
            end
            return;
        end
        if (epoch != live_epoch) begin
            if (live_epoch >= 0) begin
                close_epoch(1'b1);
            end
            open_epoch(epoch);
        end

        // The drain runs on until the reset reaches the egress, so a beat due
        // before the fourth cycle after rst_n is first sampled low is never
        // excused. Later beats are cut where the epoch is closed above.
        window = beat_index / WINDOW_BEATS;
        position = beat_index % WINDOW_BEATS;
        due = -1;
        if (beat_index < record_count[epoch]) begin
            due = position == 0 ? drain_start(epoch, window) : window_start + beat_offset(position);
        end

        if (!beat) begin
            if (due == cycle && overdue_index != beat_index) begin
                overdue_index = beat_index;
                fail($sformatf("epoch %0d window %0d beat %0d missing in cycle %0d", epoch, window, position, cycle));
            end
            return;
        end

        if (beat_index >= record_count[epoch]) begin
            fail($sformatf("epoch %0d: unexpected beat %h user %b last %b in cycle %0d after %0d beats",
                           epoch, m_axis_tdata, m_axis_tuser, m_axis_tlast, cycle, beat_index));
            return;
        end

        // cadence
        if (position == 0) begin
            if (cycle != due) begin
                fail($sformatf("epoch %0d window %0d starts in cycle %0d, expected %0d (DRAIN_OFFSET %0d)",
                               epoch, window, cycle, due, DRAIN_OFFSET));
            end
            if (previous_start >= 0) begin
                if (cycle - previous_start < SLOT_CYCLES) begin
                    fail($sformatf("epoch %0d window %0d starts %0d cycles after the previous window",
                                   epoch, window, cycle - previous_start));
                end
                if (steady_pair(epoch, window - 1) && cycle - previous_start > window_figure) begin
                    window_figure = cycle - previous_start;
                end
            end
            previous_start = cycle;
            window_start = cycle;
        end else if (cycle != due) begin
            fail($sformatf("epoch %0d window %0d beat %0d in cycle %0d, expected %0d",
                           epoch, window, position, cycle, due));
            window_start = cycle - beat_offset(position);
        end

        compare_beat(cycle, window, position);

        if (position >= WINDOW_SAMPLES) begin
            status_word[position - WINDOW_SAMPLES] = m_axis_tdata;
        end
        if (position == WINDOW_BEATS - 1) begin
            check_status(window);
            windows_seen++;
        end
        beats_seen++;
        beat_index++;
    endfunction

    function automatic void end_stimulus();
        if (live_epoch >= 0) begin
            close_epoch(reset_low(cycles - 1));
        end
        for (int epoch = 0; epoch < epochs; epoch++) begin
            if (!epoch_opened[epoch] && record_count[epoch] > 0) begin
                fail($sformatf("epoch %0d: no output cycle left for its %0d records", epoch, record_count[epoch]));
            end
        end
        stimulus_over = 1'b1;
    endfunction

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------

    realtime half_period;
    realtime watchdog_time;
    bit      armed = 1'b0;

    task automatic drive(input int cycle);
        logic [39:0] line;
        if (cycle < cycles) begin
            line = stimulus[cycle + 1];
            rst_n         = line[35];
            s_axis_tvalid = line[34];
            s_axis_tuser  = line[33];
            s_axis_tlast  = line[32];
            s_axis_tdata  = line[31:0];
        end else begin
            s_axis_tvalid = 1'b0;
            s_axis_tuser  = 1'b0;
            s_axis_tlast  = 1'b0;
            s_axis_tdata  = '0;
        end
    endtask

    initial begin
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "";
            fail("no +test=NAME given");
            finish_run();
        end
        if ($value$plusargs("period_ns=%f", period_ns) && period_ns <= 0.0) begin
            fail($sformatf("period_ns %f is not positive", period_ns));
            finish_run();
        end
        half_period = period_ns / 2.0;

        cycles = load_stimulus({"tests/cases/", test_name, ".stim"});
        records = load_expected({"tests/cases/", test_name, ".exp"});
        if (cycles < 0 || records < 0) begin
            finish_run();
        end
        total_cycles = cycles + TAIL_CYCLES;
        if (!analyse_stimulus()) begin
            finish_run();
        end
        analyse_expected();
        $display("RUN test %s: %0d cycles, %0d records, %0d epochs, period %0.4f ns",
                 test_name, cycles, records, epochs, period_ns);

        watchdog_time = (total_cycles + WATCHDOG_SLACK) * period_ns;
        armed = 1'b1;

        // Inputs change with the falling edge, half a period from the sampling
        // edge. The half period comes from a plusarg, so the simulator cannot
        // prove it non-zero.
        /* verilator lint_off ZERODLY */
        for (int cycle = 0; cycle < total_cycles; cycle++) begin
            observe(cycle);
            if (cycle == cycles - 1) begin
                end_stimulus();
            end
            drive(cycle);
            #(half_period) clk = 1'b1;
            #(half_period) clk = 1'b0;
        end
        /* verilator lint_on ZERODLY */
        finish_run();
    end

    // ------------------------------------------------------------------------
    // Watchdog
    // ------------------------------------------------------------------------

    initial begin
        wait (armed);
        /* verilator lint_off ZERODLY */
        #(watchdog_time);
        /* verilator lint_on ZERODLY */
        if (!finished) begin
            fail($sformatf("watchdog: no end after %0d cycles", total_cycles + WATCHDOG_SLACK));
            finish_run();
        end
    end

endmodule
