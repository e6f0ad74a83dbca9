// ============================================================================
// long_status_tb.sv - repeated-window run past window 32,768
// ============================================================================

`timescale 1ns / 1ps

module long_status_tb;

    // ------------------------------------------------------------------------
    // Sizes and rules
    // ------------------------------------------------------------------------

    localparam int MAX_WORDS      = 8192;
    localparam int MAX_RECORDS    = 16384;
    localparam int MAX_WINDOWS    = 65536;
    localparam int HEADER_WORDS   = 4;
    localparam int REPORT_LINES   = 20;
    localparam int PROGRESS_STEP  = 4096;

    localparam int LANES          = 2;
    localparam int DRAIN_OFFSET   = 24;
    localparam int WINDOW_SAMPLES = 256;
    localparam int WINDOW_BEATS   = 259;
    localparam int STATUS_CYCLE   = 445;
    localparam int DRAIN_CYCLES   = 448;
    localparam int PURSUIT_LIMIT  = 447;
    localparam int RESET_QUIET    = 4;

    localparam logic [39:0] IDLE_LINE = 40'h08_0000_0000;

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
    logic [39:0]  description [0:MAX_WORDS];
    logic [100:0] expected    [0:MAX_RECORDS];

    string stim_path;
    string exp_path;
    real   period_ns = 1.1626;
    int    prologue_cycles;
    int    period_cycles;
    int    repeats;
    int    tail_cycles;
    int    stream_end;
    int    total_cycles;
    int    release_cycle;
    int    records;
    int    checked_windows;

    // first record of each checked window, 0 for the others
    int first_record [0:MAX_WINDOWS - 1];

    // ------------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------------

    int failures     = 0;
    int printed      = 0;
    int beats_seen   = 0;
    int windows_seen = 0;
    int checked_seen = 0;

    function automatic void fail(input string reason);
        failures++;
        if (printed < REPORT_LINES) begin
            $display("MISMATCH %s", reason);
        end else if (printed == REPORT_LINES) begin
            $display("MISMATCH further lines suppressed");
        end
        printed++;
    endfunction

    task automatic finish_run();
        $display("SUMMARY cycles %0d windows %0d checked %0d of %0d beats %0d failures %0d",
                 total_cycles, windows_seen, checked_seen, checked_windows, beats_seen, failures);
        if (failures == 0) begin
            $display("BENCH PASS");
            $finish;
        end else begin
            $display("BENCH FAIL");
            $fatal(1, "long_status_tb: %0d checks failed", failures);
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

    function automatic bit load_description(input string path);
        int words;
        for (int index = 0; index <= MAX_WORDS; index++) begin
            description[index] = {1'b1, 39'd0};
        end
        if (!file_exists(path)) begin
            fail($sformatf("stimulus file %s is missing", path));
            return 1'b0;
        end
        $readmemh(path, description);
        for (int index = 0; index < HEADER_WORDS; index++) begin
            if (description[index][39]) begin
                fail($sformatf("stimulus file %s has no full header", path));
                return 1'b0;
            end
        end
        prologue_cycles = int'(description[0][31:0]);
        period_cycles   = int'(description[1][31:0]);
        repeats         = int'(description[2][31:0]);
        tail_cycles     = int'(description[3][31:0]);
        words = HEADER_WORDS + prologue_cycles + period_cycles;
        if (prologue_cycles < 1 || period_cycles < 1 || repeats < 1 || repeats > MAX_WINDOWS
            || tail_cycles < 0 || words > MAX_WORDS) begin
            fail($sformatf("stimulus file %s declares %0d, %0d, %0d and %0d cycles", path,
                           prologue_cycles, period_cycles, repeats, tail_cycles));
            return 1'b0;
        end
        if (description[words - 1][39] || (words < MAX_WORDS && !description[words][39])) begin
            fail($sformatf("stimulus file %s does not hold the %0d words it declares", path, words));
            return 1'b0;
        end
        stream_end   = prologue_cycles + period_cycles * repeats;
        total_cycles = stream_end + tail_cycles;
        return 1'b1;
    endfunction

    // Returns the record layout of beat "position" as {user, last}.
    function automatic logic [1:0] beat_kind(input int position);
        return {position >= WINDOW_SAMPLES,
                position == WINDOW_SAMPLES - 1 || position == WINDOW_BEATS - 1};
    endfunction

    function automatic bit load_expected(input string path);
        int          previous;
        int          window;
        logic [99:0] record;
        for (int index = 0; index <= MAX_RECORDS; index++) begin
            expected[index] = {1'b1, 100'd0};
        end
        for (int index = 0; index < MAX_WINDOWS; index++) begin
            first_record[index] = 0;
        end
        if (!file_exists(path)) begin
            fail($sformatf("expected file %s is missing", path));
            return 1'b0;
        end
        $readmemh(path, expected);
        if (expected[0][100]) begin
            fail($sformatf("expected file %s is empty", path));
            return 1'b0;
        end
        records = int'(expected[0][31:0]);
        if (records < WINDOW_BEATS || records > MAX_RECORDS || records % WINDOW_BEATS != 0) begin
            fail($sformatf("expected file %s declares %0d records", path, records));
            return 1'b0;
        end
        if (expected[records][100] || (records < MAX_RECORDS && !expected[records + 1][100])) begin
            fail($sformatf("expected file %s does not hold the %0d records it declares", path, records));
            return 1'b0;
        end

        // whole windows in ascending order, each in the beat layout
        checked_windows = records / WINDOW_BEATS;
        previous = -1;
        for (int block = 0; block < checked_windows; block++) begin
            window = int'(expected[1 + block * WINDOW_BEATS][99:68]);
            if (window <= previous || window >= repeats) begin
                fail($sformatf("expected file %s: window %0d after window %0d", path, window, previous));
                return 1'b0;
            end
            for (int position = 0; position < WINDOW_BEATS; position++) begin
                record = expected[1 + block * WINDOW_BEATS + position][99:0];
                if (int'(record[99:68]) != window || record[67:66] != beat_kind(position)) begin
                    fail($sformatf("expected file %s: beat %0d of window %0d is out of layout",
                                   path, position, window));
                    return 1'b0;
                end
            end
            first_record[window] = 1 + block * WINDOW_BEATS;
            previous = window;
        end
        return 1'b1;
    endfunction

    // ------------------------------------------------------------------------
    // Stimulus expansion and the input rate rule
    // ------------------------------------------------------------------------

    function automatic logic [39:0] stimulus_line(input int cycle);
        if (cycle < prologue_cycles) begin
            return description[HEADER_WORDS + cycle];
        end
        if (cycle < stream_end) begin
            return description[HEADER_WORDS + prologue_cycles + (cycle - prologue_cycles) % period_cycles];
        end
        return IDLE_LINE;
    endfunction

    // One reset at the start, released in the prologue, and none after it.
    function automatic bit check_reset();
        release_cycle = -1;
        for (int cycle = 0; cycle < prologue_cycles + period_cycles; cycle++) begin
            if (stimulus_line(cycle)[35]) begin
                if (release_cycle < 0) begin
                    release_cycle = cycle;
                end
            end else if (release_cycle >= 0) begin
                fail($sformatf("stimulus asserts reset again in cycle %0d", cycle));
                return 1'b0;
            end
        end
        if (release_cycle < RESET_QUIET || release_cycle >= prologue_cycles) begin
            fail($sformatf("stimulus releases reset in cycle %0d", release_cycle));
            return 1'b0;
        end
        return 1'b1;
    endfunction

    int       accepted_total = 0;
    bit [5:0] recent         = '0;
    int       drain_start [0:MAX_WINDOWS - 1];
    bit       drain_known [0:MAX_WINDOWS - 1];

    // Window N drains from DRAIN_OFFSET cycles after the boundary of window N+2.
    function automatic void follow_rate(input int cycle, input logic [39:0] line);
        int  recent_count;
        int  filled;
        bit  accepted;
        if (!line[35]) begin
            recent = '0;
            return;
        end
        recent_count = 0;
        for (int bit_index = 0; bit_index < 6; bit_index++) begin
            recent_count += int'(recent[bit_index]);
        end
        accepted = line[34] && !line[33] && recent_count < 4;
        recent = {recent[4:0], accepted};
        if (accepted) begin
            accepted_total++;
            if (accepted_total % WINDOW_SAMPLES == 0) begin
                filled = accepted_total / WINDOW_SAMPLES - 1;
                if (filled >= 2 && filled - 2 < MAX_WINDOWS) begin
                    drain_start[filled - 2] = cycle + DRAIN_OFFSET;
                    drain_known[filled - 2] = 1'b1;
                end
            end
        end
    endfunction

    task automatic drive(input int cycle);
        logic [39:0] line;
        line = stimulus_line(cycle);
        rst_n         = line[35];
        s_axis_tvalid = line[34];
        s_axis_tuser  = line[33];
        s_axis_tlast  = line[32];
        s_axis_tdata  = line[31:0];
        follow_rate(cycle, line);
    endtask

    // ------------------------------------------------------------------------
    // Output checking
    // ------------------------------------------------------------------------

    int          beat_index    = 0;
    int          window_start  = 0;
    int          overdue_index = -1;
    logic [31:0] status_word [0:2];

    function automatic int beat_offset(input int position);
        if (position < WINDOW_SAMPLES) begin
            return 7 * (position / 4) + position % 4;
        end
        return STATUS_CYCLE + position - WINDOW_SAMPLES;
    endfunction

    // A window missing from the expected file is held to window 0, with its
    // own number in status word 0. The generator fails unless every window of
    // its model run has this form.
    function automatic logic [99:0] expected_record(input int window, input int position);
        logic [99:0] record;
        if (first_record[window] != 0) begin
            return expected[first_record[window] + position][99:0];
        end
        record = expected[first_record[0] + position][99:0];
        if (position == WINDOW_SAMPLES) begin
            record[15:0] = window[15:0];
        end
        return record;
    endfunction

    function automatic string beat_name(input int position);
        if (position < WINDOW_SAMPLES) begin
            return $sformatf("sample %0d", position);
        end
        return $sformatf("status word %0d", position - WINDOW_SAMPLES);
    endfunction

    function automatic void compare_beat(input int cycle, input int window, input int position);
        logic [99:0] record;
        logic [31:0] mask;
        logic [31:0] data;
        record = expected_record(window, position);
        mask = record[63:32];
        data = record[31:0];
        if (((m_axis_tdata ^ data) & mask) != 32'd0 || {m_axis_tuser, m_axis_tlast} != record[67:66]) begin
            fail($sformatf("window %0d %s cycle %0d: got %h user %b last %b, expected %h mask %h user %b last %b",
                           window, beat_name(position), cycle, m_axis_tdata, m_axis_tuser, m_axis_tlast,
                           data, mask, record[67], record[66]));
        end
    endfunction

    // Word 1 holds the RTL's own cycle counts, held to their bounds here.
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
        if (status_word[2][0]) begin
            if (longest != 0 || pursuit != 0) begin
                fail($sformatf("window %0d: uncorrected, but longest iteration %0d and pursuit cycles %0d",
                               window, longest, pursuit));
            end
        end else begin
            if (longest > bound) begin
                fail($sformatf("window %0d: longest iteration %0d cycles, bound %0d for %0d found",
                               window, longest, bound, found));
            end
            if (pursuit > PURSUIT_LIMIT) begin
                fail($sformatf("window %0d: pursuit cycles %0d over %0d", window, pursuit, PURSUIT_LIMIT));
            end
        end
        if (first_record[window] != 0) begin
            checked_seen++;
            $display("CHECKED window %0d status %h %h %h", window, status_word[0], status_word[1], status_word[2]);
        end
    endfunction

    // Called with the clock low, when the outputs hold the beat that the next
    // rising edge transfers (output cycle "cycle").
    function automatic void observe(input int cycle);
        int window;
        int position;
        int due;

        // before the reset takes hold the block is undefined, then quiet
        if (cycle < release_cycle) begin
            if (cycle >= RESET_QUIET && m_axis_tvalid) begin
                fail($sformatf("beat in cycle %0d while in reset", cycle));
            end
            return;
        end

        window = beat_index / WINDOW_BEATS;
        position = beat_index % WINDOW_BEATS;
        due = -1;
        if (window < MAX_WINDOWS && drain_known[window]) begin
            due = position == 0 ? drain_start[window] : window_start + beat_offset(position);
        end

        if (!m_axis_tvalid) begin
            if (due == cycle && overdue_index != beat_index) begin
                overdue_index = beat_index;
                fail($sformatf("window %0d %s missing in cycle %0d", window, beat_name(position), cycle));
            end
            return;
        end

        if (due < 0) begin
            fail($sformatf("unexpected beat %h user %b last %b in cycle %0d after %0d windows",
                           m_axis_tdata, m_axis_tuser, m_axis_tlast, cycle, windows_seen));
            return;
        end

        // cadence
        if (position == 0) begin
            window_start = cycle;
        end
        if (cycle != due) begin
            fail($sformatf("window %0d %s in cycle %0d, expected %0d", window, beat_name(position), cycle, due));
            window_start = cycle - beat_offset(position);
        end

        compare_beat(cycle, window, position);

        if (position >= WINDOW_SAMPLES) begin
            status_word[position - WINDOW_SAMPLES] = m_axis_tdata;
        end
        if (position == WINDOW_BEATS - 1) begin
            check_status(window);
            windows_seen++;
            if (windows_seen % PROGRESS_STEP == 0) begin
                $display("PROGRESS %0d windows in cycle %0d", windows_seen, cycle);
            end
        end
        beats_seen++;
        beat_index++;
    endfunction

    // Every window whose drain began must be complete, and every checked
    // window must have drained.
    function automatic void end_run();
        int drained;
        drained = 0;
        for (int window = 0; window < MAX_WINDOWS; window++) begin
            if (drain_known[window]) begin
                drained++;
                if (drain_start[window] + DRAIN_CYCLES > total_cycles) begin
                    fail($sformatf("window %0d drains past the end of the stimulus", window));
                end
            end else if (first_record[window] != 0) begin
                fail($sformatf("window %0d of the expected file never drained", window));
            end
        end
        if (beats_seen != drained * WINDOW_BEATS) begin
            fail($sformatf("%0d beats seen, %0d expected from %0d drained windows",
                           beats_seen, drained * WINDOW_BEATS, drained));
        end
    endfunction

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------

    realtime half_period;

    initial begin
        for (int window = 0; window < MAX_WINDOWS; window++) begin
            drain_start[window] = -1;
            drain_known[window] = 1'b0;
        end
        if (!$value$plusargs("stim=%s", stim_path) || !$value$plusargs("exp=%s", exp_path)) begin
            fail("no +stim=PATH and +exp=PATH given");
            finish_run();
        end
        if ($value$plusargs("period_ns=%f", period_ns) && period_ns <= 0.0) begin
            fail($sformatf("period_ns %f is not positive", period_ns));
            finish_run();
        end
        half_period = period_ns / 2.0;

        if (!load_description(stim_path) || !load_expected(exp_path) || !check_reset()) begin
            finish_run();
        end
        if (first_record[0] == 0) begin
            fail("the expected file does not hold window 0");
            finish_run();
        end
        $display("RUN %0d cycles: %0d prologue, %0d windows of %0d, %0d tail; %0d windows checked in full, period %0.4f ns",
                 total_cycles, prologue_cycles, repeats, period_cycles, tail_cycles, checked_windows, period_ns);

        // Inputs change with the falling edge, half a period from the sampling
        // edge. The half period comes from a plusarg, so the simulator cannot
        // prove it non-zero.
        /* verilator lint_off ZERODLY */
        for (int cycle = 0; cycle < total_cycles; cycle++) begin
            observe(cycle);
            drive(cycle);
            #(half_period) clk = 1'b1;
            #(half_period) clk = 1'b0;
        end
        /* verilator lint_on ZERODLY */
        end_run();
        finish_run();
    end

endmodule
