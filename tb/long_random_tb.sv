// ============================================================================
// long_random_tb.sv - long run of random windows, streamed from files
// ============================================================================

`timescale 1ns / 1ps

module long_random_tb;

    // ------------------------------------------------------------------------
    // Sizes and rules
    // ------------------------------------------------------------------------

    localparam int MAX_PROLOGUE   = 4096;
    localparam int MAX_WINDOWS    = 65536;
    localparam int REPORT_LINES   = 20;
    localparam int PROGRESS_STEP  = 1024;

    localparam int LANES          = 2;
    localparam int DRAIN_OFFSET   = 24;
    localparam int WINDOW_SAMPLES = 256;
    localparam int WINDOW_BEATS   = 259;
    localparam int STATUS_CYCLE   = 445;
    localparam int DRAIN_CYCLES   = 448;
    localparam int PURSUIT_LIMIT  = 447;
    localparam int RESET_QUIET    = 4;

    // samples in cycles 0 to 3 of every 7, the input rate
    localparam int RATE_CYCLES    = 7;
    localparam int RATE_SAMPLES   = 4;
    localparam int WINDOW_CYCLES  = WINDOW_SAMPLES / RATE_SAMPLES * RATE_CYCLES;

    localparam logic [35:0] IDLE_LINE = 36'h8_0000_0000;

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

    string stim_path;
    string exp_path;
    int    stim_file = 0;
    int    exp_file  = 0;
    real   period_ns = 1.1626;

    logic [35:0] prologue [0:MAX_PROLOGUE - 1];
    logic [67:0] window_record [0:WINDOW_BEATS - 1];

    int prologue_cycles;
    int filled_windows;
    int tail_cycles;
    int checked_windows;
    int stream_end;
    int total_cycles;
    int release_cycle;
    int samples_read = 0;
    bit stim_ended   = 1'b0;
    bit exp_ended    = 1'b0;

    // ------------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------------

    int failures       = 0;
    int printed        = 0;
    int beats_seen     = 0;
    int windows_seen   = 0;
    int failed_windows = 0;
    int first_failed   = -1;
    bit window_failed  = 1'b0;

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
        if (window_failed) begin
            failed_windows++;
        end
        $display("SUMMARY cycles %0d windows %0d of %0d beats %0d failures %0d failed windows %0d first %0d",
                 total_cycles, windows_seen, checked_windows, beats_seen, failures, failed_windows,
                 first_failed);
        if (failures == 0) begin
            $display("BENCH PASS");
            $finish;
        end else begin
            $display("BENCH FAIL");
            $fatal(1, "long_random_tb: %0d checks failed", failures);
        end
    endtask

    // ------------------------------------------------------------------------
    // Reading
    // ------------------------------------------------------------------------

    function automatic string trimmed(input string line);
        int length;
        length = line.len();
        while (length > 0 && (line[length - 1] == "\n" || line[length - 1] == "\r")) begin
            length--;
        end
        return length == 0 ? "" : line.substr(0, length - 1);
    endfunction

    function automatic bit hex_line(input string line);
        int length;
        length = line.len();
        if (length == 0 || length > 17) begin
            return 1'b0;
        end
        for (int index = 0; index < length; index++) begin
            if (!(line[index] inside {["0":"9"], ["a":"f"], ["A":"F"]})) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    // Next hexadecimal word of an open file, past comment lines. Returns 0 at
    // the end of the file and fails on any line it cannot read. The line is
    // checked by hand first, because %h also takes x and z digits.
    function automatic bit read_word(input int handle, input string path, output logic [67:0] value);
        string line;
        value = '0;
        while ($fgets(line, handle) != 0) begin
            line = trimmed(line);
            if (line.len() >= 2 && line.substr(0, 1) == "//") begin
                continue;
            end
            if (!hex_line(line) || $sscanf(line, "%h", value) != 1) begin
                fail($sformatf("file %s: unreadable line \"%s\"", path, line));
                return 1'b0;
            end
            return 1'b1;
        end
        return 1'b0;
    endfunction

    function automatic bit read_count(input int handle, input string path, input string what,
                                      input int low, input int high, output int count);
        logic [67:0] value;
        count = 0;
        if (!read_word(handle, path, value)) begin
            fail($sformatf("file %s ends before its %s", path, what));
            return 1'b0;
        end
        if (value < 68'(low) || value > 68'(high)) begin
            fail($sformatf("file %s declares %0d %s", path, value, what));
            return 1'b0;
        end
        count = int'(value);
        return 1'b1;
    endfunction

    function automatic bit open_files();
        logic [67:0] value;
        stim_file = $fopen(stim_path, "r");
        if (stim_file == 0) begin
            fail($sformatf("stimulus file %s is missing", stim_path));
            return 1'b0;
        end
        exp_file = $fopen(exp_path, "r");
        if (exp_file == 0) begin
            fail($sformatf("expected file %s is missing", exp_path));
            return 1'b0;
        end

        if (!read_count(stim_file, stim_path, "prologue cycles", 1, MAX_PROLOGUE, prologue_cycles)
            || !read_count(stim_file, stim_path, "windows", 3, MAX_WINDOWS, filled_windows)
            || !read_count(stim_file, stim_path, "tail cycles", 0, 1 << 20, tail_cycles)) begin
            return 1'b0;
        end
        for (int cycle = 0; cycle < prologue_cycles; cycle++) begin
            if (!read_word(stim_file, stim_path, value)) begin
                fail($sformatf("stimulus file %s ends in prologue cycle %0d", stim_path, cycle));
                return 1'b0;
            end
            prologue[cycle] = value[35:0];
        end

        // window N drains once window N + 2 has filled
        if (!read_count(exp_file, exp_path, "windows", 1, filled_windows - 2, checked_windows)) begin
            return 1'b0;
        end
        stream_end   = prologue_cycles + filled_windows * WINDOW_CYCLES;
        total_cycles = stream_end + tail_cycles;
        return 1'b1;
    endfunction

    // Both files must end exactly where the run stops reading them.
    function automatic void check_ends();
        logic [67:0] value;
        if (stim_file != 0 && !stim_ended && read_word(stim_file, stim_path, value)) begin
            fail($sformatf("stimulus file %s holds more than %0d samples", stim_path, samples_read));
        end
        if (exp_file != 0 && !exp_ended && read_word(exp_file, exp_path, value)) begin
            fail($sformatf("expected file %s holds records past the %0d windows seen", exp_path, windows_seen));
        end
    endfunction

    // ------------------------------------------------------------------------
    // Stimulus and the input rate rule
    // ------------------------------------------------------------------------

    function automatic logic [35:0] stimulus_line(input int cycle);
        logic [67:0] value;
        int          slot;
        if (cycle < prologue_cycles) begin
            return prologue[cycle];
        end
        if (cycle >= stream_end) begin
            return IDLE_LINE;
        end
        slot = (cycle - prologue_cycles) % RATE_CYCLES;
        if (slot >= RATE_SAMPLES) begin
            return IDLE_LINE;
        end
        if (stim_ended) begin
            return IDLE_LINE;
        end
        if (!read_word(stim_file, stim_path, value)) begin
            fail($sformatf("stimulus file %s ends after %0d samples", stim_path, samples_read));
            stim_ended = 1'b1;
            return IDLE_LINE;
        end
        samples_read++;
        return {4'b1100, value[31:0]};
    endfunction

    // One reset at the start, released in the prologue, and none after it.
    function automatic bit check_reset();
        release_cycle = -1;
        for (int cycle = 0; cycle < prologue_cycles; cycle++) begin
            if (prologue[cycle][35]) begin
                if (release_cycle < 0) begin
                    release_cycle = cycle;
                end
            end else if (release_cycle >= 0) begin
                fail($sformatf("stimulus asserts reset again in cycle %0d", cycle));
                return 1'b0;
            end
        end
        if (release_cycle < RESET_QUIET) begin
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
    function automatic void follow_rate(input int cycle, input logic [35:0] line);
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
        if (line[34] && !line[33] && !accepted) begin
            fail($sformatf("stimulus breaks the input rate in cycle %0d", cycle));
        end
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
        logic [35:0] line;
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
    bit          window_loaded = 1'b0;
    logic [31:0] status_word [0:2];

    function automatic int beat_offset(input int position);
        if (position < WINDOW_SAMPLES) begin
            return 7 * (position / 4) + position % 4;
        end
        return STATUS_CYCLE + position - WINDOW_SAMPLES;
    endfunction

    function automatic string beat_name(input int position);
        if (position < WINDOW_SAMPLES) begin
            return $sformatf("sample %0d", position);
        end
        return $sformatf("status word %0d", position - WINDOW_SAMPLES);
    endfunction

    function automatic logic [1:0] beat_kind(input int position);
        return {position >= WINDOW_SAMPLES,
                position == WINDOW_SAMPLES - 1 || position == WINDOW_BEATS - 1};
    endfunction

    // The records of one window, read as its first beat arrives.
    function automatic bit load_window(input int window);
        logic [67:0] value;
        if (exp_ended) begin
            return 1'b0;
        end
        if (window >= checked_windows) begin
            fail($sformatf("window %0d drains, but the expected file ends at window %0d",
                           window, checked_windows - 1));
            return 1'b0;
        end
        for (int position = 0; position < WINDOW_BEATS; position++) begin
            if (!read_word(exp_file, exp_path, value)) begin
                fail($sformatf("expected file %s ends in window %0d", exp_path, window));
                exp_ended = 1'b1;
                return 1'b0;
            end
            if (value[67:66] != 2'b00 || value[65:64] != beat_kind(position)) begin
                fail($sformatf("expected file %s: beat %0d of window %0d is out of layout",
                               exp_path, position, window));
                exp_ended = 1'b1;
                return 1'b0;
            end
            window_record[position] = value;
        end
        return 1'b1;
    endfunction

    function automatic void beat_failed(input int window, input string reason);
        if (!window_failed) begin
            window_failed = 1'b1;
            if (first_failed < 0) begin
                first_failed = window;
            end
            fail(reason);
        end else begin
            failures++;
        end
    endfunction

    function automatic void compare_beat(input int cycle, input int window, input int position);
        logic [67:0] record;
        logic [31:0] mask;
        logic [31:0] data;
        record = window_record[position];
        mask = record[63:32];
        data = record[31:0];
        if (((m_axis_tdata ^ data) & mask) != 32'd0 || {m_axis_tuser, m_axis_tlast} != record[65:64]) begin
            beat_failed(window, $sformatf("window %0d %s cycle %0d: got %h user %b last %b, expected %h mask %h user %b last %b",
                                          window, beat_name(position), cycle, m_axis_tdata, m_axis_tuser,
                                          m_axis_tlast, data, mask, record[65], record[64]));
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
                beat_failed(window, $sformatf("window %0d: uncorrected, but longest iteration %0d and pursuit cycles %0d",
                                              window, longest, pursuit));
            end
        end else begin
            if (longest > bound) begin
                beat_failed(window, $sformatf("window %0d: longest iteration %0d cycles, bound %0d for %0d found",
                                              window, longest, bound, found));
            end
            if (pursuit > PURSUIT_LIMIT) begin
                beat_failed(window, $sformatf("window %0d: pursuit cycles %0d over %0d", window, pursuit,
                                              PURSUIT_LIMIT));
            end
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
                beat_failed(window, $sformatf("window %0d %s missing in cycle %0d", window,
                                              beat_name(position), cycle));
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
            window_loaded = load_window(window);
        end
        if (cycle != due) begin
            beat_failed(window, $sformatf("window %0d %s in cycle %0d, expected %0d", window,
                                          beat_name(position), cycle, due));
            window_start = cycle - beat_offset(position);
        end

        if (window_loaded) begin
            compare_beat(cycle, window, position);
        end

        if (position >= WINDOW_SAMPLES) begin
            status_word[position - WINDOW_SAMPLES] = m_axis_tdata;
        end
        if (position == WINDOW_BEATS - 1) begin
            check_status(window);
            if (window_failed) begin
                failed_windows++;
                window_failed = 1'b0;
            end
            windows_seen++;
            if (windows_seen % PROGRESS_STEP == 0) begin
                $display("PROGRESS %0d windows in cycle %0d, %0d failed", windows_seen, cycle, failed_windows);
            end
        end
        beats_seen++;
        beat_index++;
    endfunction

    // Every window whose drain began must be complete, and every window of the
    // expected file must have drained.
    function automatic void end_run();
        int drained;
        drained = 0;
        for (int window = 0; window < MAX_WINDOWS; window++) begin
            if (drain_known[window]) begin
                drained++;
                if (drain_start[window] + DRAIN_CYCLES > total_cycles) begin
                    fail($sformatf("window %0d drains past the end of the stimulus", window));
                end
            end
        end
        if (drained != checked_windows || windows_seen != checked_windows) begin
            fail($sformatf("%0d windows drained and %0d seen, %0d expected", drained, windows_seen,
                           checked_windows));
        end
        if (beats_seen != drained * WINDOW_BEATS) begin
            fail($sformatf("%0d beats seen, %0d expected from %0d drained windows",
                           beats_seen, drained * WINDOW_BEATS, drained));
        end
        check_ends();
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

        if (!open_files() || !check_reset()) begin
            finish_run();
        end
        $display("RUN %0d cycles: %0d prologue, %0d windows of %0d, %0d tail; %0d windows checked, period %0.4f ns",
                 total_cycles, prologue_cycles, filled_windows, WINDOW_CYCLES, tail_cycles, checked_windows,
                 period_ns);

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
