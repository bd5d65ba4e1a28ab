// Kerikeri-Codec chip testbench

`timescale 1ns/1ps

module kerikeri_tb;

    // Register map
    localparam logic [6:0] REGISTER_ID = 7'h00;
    localparam logic [6:0] REGISTER_CONTROL = 7'h01;
    localparam logic [6:0] REGISTER_LINES = 7'h02;
    localparam logic [6:0] REGISTER_OFFSET = 7'h03;
    localparam logic [6:0] REGISTER_GAIN = 7'h04;
    localparam logic [6:0] REGISTER_RECIP = 7'h05;
    localparam logic [6:0] REGISTER_BUDGET = 7'h06;
    localparam logic [6:0] REGISTER_CAP = 7'h07;
    localparam logic [6:0] REGISTER_STATUS = 7'h08;
    localparam logic [6:0] REGISTER_DROPS = 7'h09;
    localparam logic [6:0] REGISTER_FRAMES = 7'h0A;
    localparam logic [6:0] REGISTER_TABLE = 7'h20;
    localparam logic [15:0] ID_VALUE = 16'h4B43;
    localparam logic [15:0] STATUS_OVERFLOW = 16'h0001;
    localparam logic [15:0] STATUS_FRAMING = 16'h0002;
    localparam logic [15:0] STATUS_DROP = 16'h0004;

    // Port timing
    localparam realtime SENSOR_PERIOD = 20.0;
    localparam realtime SENSOR_PHASE = 1.3;
    localparam realtime PIXEL_TIME = SENSOR_PERIOD / 2.0;
    localparam realtime DRIVE_DELAY = 2.0;
    localparam realtime SPI_PERIOD = 50.0;
    localparam realtime SPI_GAP = 100.0;
    localparam realtime RESET_LENGTH = 100.0;
    localparam realtime FRAME_GUARD = 1000.0;
    localparam realtime SOFT_RESET_SETTLE = 100.0;
    localparam realtime EMISSION_MARGIN = 2000.0;
    localparam realtime RELEASE_TO_FRAME = 200.0;
    localparam int LINE_PIXELS = 1024;
    localparam int MIN_LINE_BLANK = 64;
    localparam int MIN_FRAME_BLANK = 2176;
    localparam real LATENCY_LIMIT = 4.0;

    // Case layout, as tests/make_cases.py writes it
    localparam int MAX_PIXELS = 524288;
    localparam int MAX_DEFINITIONS = 64;
    localparam int DEFINITION_FIELDS = 16;
    localparam int MAX_ENTRIES = 16384;
    localparam int ENTRY_FIELDS = 8;
    localparam int MAX_WORDS = 524288;
    localparam int MAX_CONFIG = 512;
    localparam int FIELD_LINES_SENT = 0;
    localparam int FIELD_LINES = 1;
    localparam int FIELD_PIXEL_START = 2;
    localparam int FIELD_LINE_BLANK = 3;
    localparam int FIELD_FRAME_BLANK = 4;
    localparam int FIELD_FAULT_LINE = 5;
    localparam int FIELD_FAULT_PIXELS = 6;
    localparam int FIELD_ENTRY_START = 7;
    localparam int FIELD_ENTRY_COUNT = 8;
    localparam int FIELD_PRECINCTS = 9;
    localparam int FIELD_FLAGS = 10;
    localparam int FIELD_CONFIG_START = 11;
    localparam int FIELD_CONFIG_COUNT = 12;
    localparam int FIELD_TAIL = 13;
    localparam int FIELD_CUT_OFFSET = 14;
    localparam int FLAG_FRAMING = 1;
    localparam int FLAG_DROPS = 2;
    localparam int FLAG_MEASURED = 4;
    localparam int FLAG_MIDFRAME = 8;
    localparam int FLAG_ZERO_LEAD = 16;
    localparam int FLAG_RECEIVER_PULSE = 32;
    localparam int FLAG_CORE_CUT = 64;
    localparam int ENTRY_PRECINCT = 0;
    localparam int ENTRY_POSITION = 1;
    localparam int ENTRY_ALLOWED = 2;
    localparam int ENTRY_CHAIN = 3;
    localparam int ENTRY_OFFSET = 4;
    localparam int ENTRY_LENGTH = 5;
    localparam int ALLOW_CODED = 1;
    localparam int ALLOW_DROP = 2;
    localparam int ALLOW_ABSENT = 4;
    localparam int ALLOW_ANY = 8;

    // Bench limits
    localparam int MAX_SENDS = 64;
    localparam int MAX_LINES = 256;
    localparam int MAX_RECEIVED = 8192;
    localparam int MAX_RECEIVED_WORDS = 1048576;
    localparam int MAX_PORT_PACKETS = 32768;
    localparam int PENDING_WORDS = 160;
    localparam int PENDING_PACKETS = 16;
    localparam int MODE_EXACT = 0;
    localparam int MODE_ABANDONED = 1;
    localparam int MODE_CUT = 2;
    localparam int MODE_IGNORED = 3;

    // Pads
    logic sensor_clk = 1'b0;
    logic [11:0] sensor_data = 12'd0;
    logic sensor_fval = 1'b0;
    logic sensor_lval = 1'b0;
    wire out_clk;
    wire [15:0] out_data;
    wire out_valid;
    wire out_sop;
    logic core_clk = 1'b0;
    logic rst_n = 1'b1;
    logic spi_sclk = 1'b0;
    logic spi_cs_n = 1'b1;
    logic spi_mosi = 1'b0;
    wire spi_miso;
    logic test_mode = 1'b0;
    logic scan_en = 1'b0;

    kerikeri_chip dut (
        .sensor_clk  (sensor_clk),
        .sensor_data (sensor_data),
        .sensor_fval (sensor_fval),
        .sensor_lval (sensor_lval),
        .out_clk     (out_clk),
        .out_data    (out_data),
        .out_valid   (out_valid),
        .out_sop     (out_sop),
        .core_clk    (core_clk),
        .rst_n       (rst_n),
        .spi_sclk    (spi_sclk),
        .spi_cs_n    (spi_cs_n),
        .spi_mosi    (spi_mosi),
        .spi_miso    (spi_miso),
        .test_mode   (test_mode),
        .scan_en     (scan_en)
    );

    // Clocks
    real core_period = 7.5;

    initial begin
        if (!$value$plusargs("period_ns=%f", core_period)) core_period = 7.5;
        forever begin
            #(core_period / 2.0);
            core_clk = ~core_clk;
        end
    end

    initial begin
        #(SENSOR_PHASE);
        forever begin
            #(SENSOR_PERIOD / 2.0);
            sensor_clk = ~sensor_clk;
        end
    end

    // Reporting
    int failures = 0;
    bit finished = 0;
    string test_name = "";

    function automatic void fail(string message);
        failures++;
        if (failures <= 40) $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
        if (failures == 40) $display("further failures are counted but not printed");
    endfunction

    function automatic void note(string message);
        $display("[%0.1f us] %s", $realtime / 1000.0, message);
    endfunction

    // Both clocks repeat every 60 ns, at the same phases
    localparam realtime CLOCK_GRID = 60.0;

    function automatic realtime grid_phase(realtime time_now);
        return time_now - CLOCK_GRID * $floor(time_now / CLOCK_GRID);
    endfunction

    // Seeded stimulus draws, independent of the simulator's own generator
    int unsigned random_state = 32'h2545F491;

    function automatic int unsigned random_next();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    function automatic realtime random_time(realtime span);
        int unsigned picoseconds = int'(span * 1000.0);
        if (picoseconds == 0) return 0.0;
        return (random_next() % picoseconds) / 1000.0;
    endfunction

    // Case data
    logic [31:0] case_counts [8];
    logic [11:0] pixels [MAX_PIXELS];
    logic [31:0] definitions [MAX_DEFINITIONS * DEFINITION_FIELDS];
    logic [31:0] entries [MAX_ENTRIES * ENTRY_FIELDS];
    logic [15:0] words [MAX_WORDS];
    logic [31:0] config_pairs [MAX_CONFIG * 2];
    int definition_count = 0;
    int entry_count = 0;
    int word_count = 0;
    int pixel_count = 0;
    int config_count = 0;
    int group_allowed [longint];
    int entry_of [longint];
    int required_groups [MAX_DEFINITIONS];

    function automatic int field(int definition, int index);
        return int'(definitions[definition * DEFINITION_FIELDS + index]);
    endfunction

    function automatic int entry_field(int entry, int index);
        return int'(entries[entry * ENTRY_FIELDS + index]);
    endfunction

    function automatic longint group_key(int definition, int precinct, int position);
        return (longint'(definition) << 32) | (longint'(precinct) << 8) | longint'(position);
    endfunction

    function automatic longint entry_key(int definition, int precinct, int position, int chain);
        return (longint'(definition) << 48) | (longint'(precinct) << 24) | (longint'(chain) << 8) | longint'(position);
    endfunction

    function automatic longint received_key(int send, int precinct, int position);
        return (longint'(send) << 32) | (longint'(precinct) << 8) | longint'(position);
    endfunction

    function automatic real line_time(int definition);
        return (LINE_PIXELS + field(definition, FIELD_LINE_BLANK)) * PIXEL_TIME;
    endfunction

    function automatic bit file_exists(string name);
        int handle;
        handle = $fopen(name, "r");
        if (handle == 0) return 0;
        $fclose(handle);
        return 1;
    endfunction

    task automatic load_case();
        string directory;
        string names [6];
        directory = {"tests/cases/", test_name, "/"};
        names = '{"case", "definitions", "entries", "words", "pixels", "config"};

        // Find every file first
        foreach (names[i]) begin
            if (!file_exists({directory, names[i], ".hex"})) begin
                fail({"missing case file ", directory, names[i], ".hex; run python3 tests/make_cases.py"});
                finish_run();
            end
        end

        // Read the counts, then the data
        $readmemh({directory, "case.hex"}, case_counts);
        definition_count = int'(case_counts[0]);
        entry_count = int'(case_counts[1]);
        word_count = int'(case_counts[2]);
        pixel_count = int'(case_counts[3]);
        config_count = int'(case_counts[4]);
        if (definition_count < 1 || definition_count > MAX_DEFINITIONS || entry_count > MAX_ENTRIES
                || word_count > MAX_WORDS || pixel_count > MAX_PIXELS || config_count > MAX_CONFIG) begin
            fail($sformatf("case %s exceeds the bench's limits", test_name));
            finish_run();
        end
        $readmemh({directory, "definitions.hex"}, definitions, 0, definition_count * DEFINITION_FIELDS - 1);
        if (entry_count > 0) $readmemh({directory, "entries.hex"}, entries, 0, entry_count * ENTRY_FIELDS - 1);
        if (word_count > 0) $readmemh({directory, "words.hex"}, words, 0, word_count - 1);
        if (pixel_count > 0) $readmemh({directory, "pixels.hex"}, pixels, 0, pixel_count - 1);
        if (config_count > 0) $readmemh({directory, "config.hex"}, config_pairs, 0, config_count * 2 - 1);

        // Index the expected blocks
        for (int d = 0; d < definition_count; d++) begin
            int first;
            int count;
            if (field(d, FIELD_LINES_SENT) > MAX_LINES) begin
                fail($sformatf("definition %0d has more lines than the bench keeps", d));
                finish_run();
            end
            first = field(d, FIELD_ENTRY_START);
            count = field(d, FIELD_ENTRY_COUNT);
            for (int e = first; e < first + count; e++) begin
                longint group;
                group = group_key(d, entry_field(e, ENTRY_PRECINCT), entry_field(e, ENTRY_POSITION));
                entry_of[entry_key(d, entry_field(e, ENTRY_PRECINCT), entry_field(e, ENTRY_POSITION),
                         entry_field(e, ENTRY_CHAIN))] = e;
                if (group_allowed.exists(group)) group_allowed[group] = group_allowed[group] | entry_field(e, ENTRY_ALLOWED);
                else group_allowed[group] = entry_field(e, ENTRY_ALLOWED);
            end
            required_groups[d] = 0;
            for (int k = 0; k < field(d, FIELD_PRECINCTS); k++) begin
                for (int j = 0; j < 16; j++) begin
                    if (group_allowed.exists(group_key(d, k, j)) && (group_allowed[group_key(d, k, j)] & ALLOW_ABSENT) == 0)
                        required_groups[d]++;
                end
            end
        end
        note($sformatf("case %s: %0d frame definitions, %0d expected blocks, %0d words, %0d pixels",
                       test_name, definition_count, entry_count, word_count, pixel_count));
    endtask

    // Frames sent
    int send_count = 0;
    int send_definition [MAX_SENDS];
    int send_mode [MAX_SENDS];
    bit send_started [MAX_SENDS];
    realtime send_cut_time [MAX_SENDS];
    realtime send_start_time [MAX_SENDS];
    realtime send_end_time [MAX_SENDS];
    bit send_sending [MAX_SENDS];
    int send_lines_done [MAX_SENDS];
    realtime send_line_end [MAX_SENDS * MAX_LINES];
    realtime send_active [MAX_SENDS];
    int send_required_received [MAX_SENDS];
    int send_drop_packets [MAX_SENDS];

    int frames_since_reset = 0;
    int chip_resets = 0;
    realtime reset_release_time = 0.0;
    bit receiver_in_reset = 0;

    function automatic int new_send(int definition, bit expect_start);
        int send;
        if (send_count >= MAX_SENDS) begin
            fail("too many frames for the bench's send table");
            return MAX_SENDS - 1;
        end
        send = send_count;
        send_count++;
        send_definition[send] = definition;
        send_mode[send] = expect_start ? MODE_EXACT : MODE_IGNORED;
        send_started[send] = expect_start;
        send_cut_time[send] = 0.0;
        send_start_time[send] = 0.0;
        send_end_time[send] = 0.0;
        send_sending[send] = 0;
        send_lines_done[send] = 0;
        send_active[send] = 0.0;
        send_required_received[send] = 0;
        send_drop_packets[send] = 0;
        if (expect_start) frames_since_reset++;
        return send;
    endfunction

    function automatic bit send_complete(int send);
        if (!send_started[send] || send_mode[send] != MODE_EXACT) return 1;
        return send_required_received[send] >= required_groups[send_definition[send]];
    endfunction

    // A frame is in flight while its lines run or its packets may still come within the latency limit
    function automatic bit send_in_flight(int send);
        int definition;
        definition = send_definition[send];
        if (send_sending[send]) return 1;
        if (send_lines_done[send] == 0) return 0;
        return $realtime < send_line_end[send * MAX_LINES + send_lines_done[send] - 1]
                           + (LATENCY_LIMIT + 1.0) * line_time(definition);
    endfunction

    function automatic bit all_complete();
        for (int s = 0; s < send_count; s++) begin
            if (!send_complete(s)) return 0;
        end
        return 1;
    endfunction

    // Sensor port
    bit sensor_busy = 0;

    task automatic sensor_pair(input bit fval_rise, input bit lval_rise, input logic [11:0] data_rise,
                               input bit fval_fall, input bit lval_fall, input logic [11:0] data_fall);
        @(negedge sensor_clk);
        #(DRIVE_DELAY);
        sensor_fval = fval_rise;
        sensor_lval = lval_rise;
        sensor_data = data_rise;
        @(posedge sensor_clk);
        #(DRIVE_DELAY);
        sensor_fval = fval_fall;
        sensor_lval = lval_fall;
        sensor_data = data_fall;
    endtask

    task automatic sensor_idle(input int pairs, input bit fval);
        for (int p = 0; p < pairs; p++) begin
            sensor_pair(fval, 1'b0, 12'(random_next()), fval, 1'b0, 12'(random_next()));
        end
    endtask

    task automatic send_frame(input int send);
        int definition;
        int lines;
        int start;
        int blank;
        int fault_line;
        int fault_pixels;
        definition = send_definition[send];
        lines = field(definition, FIELD_LINES_SENT);
        start = field(definition, FIELD_PIXEL_START);
        blank = field(definition, FIELD_LINE_BLANK);
        fault_line = field(definition, FIELD_FAULT_LINE);
        fault_pixels = field(definition, FIELD_FAULT_PIXELS);
        if (sensor_busy) fail("two frames were driven at once");
        sensor_busy = 1;
        send_sending[send] = 1;

        // Raise fval one pair ahead of the first line, or with its first pixel
        if ((field(definition, FIELD_FLAGS) & FLAG_ZERO_LEAD) == 0) begin
            sensor_pair(1'b1, 1'b0, 12'd0, 1'b1, 1'b0, 12'd0);
            send_start_time[send] = $realtime - SENSOR_PERIOD / 2.0 - DRIVE_DELAY;
        end else begin
            send_start_time[send] = $realtime + SENSOR_PERIOD / 2.0 - DRIVE_DELAY;
        end

        for (int y = 0; y < lines; y++) begin
            int base;
            int count;
            realtime line_start;
            base = start + y * LINE_PIXELS;
            count = (y == fault_line) ? fault_pixels : LINE_PIXELS;

            // Drive the line's pairs, the last one split when the count is odd
            line_start = $realtime;
            for (int p = 0; p < count / 2; p++) begin
                sensor_pair(1'b1, 1'b1, pixels[base + 2 * p], 1'b1, 1'b1, pixels[base + 2 * p + 1]);
            end
            if (count % 2 == 1) begin
                sensor_pair(1'b1, 1'b1, pixels[base + count - 1], 1'b1, 1'b0, 12'd0);
            end
            send_active[send] += $realtime - line_start;
            send_line_end[send * MAX_LINES + y] = $realtime + PIXEL_TIME - DRIVE_DELAY;
            send_lines_done[send] = y + 1;

            if (y < lines - 1) sensor_idle(blank / 2, 1'b1);
        end

        // Close the frame with a whole pair, so that fval falls between pairs
        sensor_pair(1'b1, 1'b0, 12'd0, 1'b1, 1'b0, 12'd0);
        sensor_idle(field(definition, FIELD_TAIL), 1'b1);
        send_end_time[send] = $realtime;
        send_sending[send] = 0;
        sensor_idle(field(definition, FIELD_FRAME_BLANK), 1'b0);
        sensor_busy = 0;
    endtask

    // Drive lval for one pair outside a frame
    task automatic sensor_stray_line();
        sensor_pair(1'b0, 1'b1, 12'd0, 1'b0, 1'b1, 12'd0);
        sensor_pair(1'b0, 1'b0, 12'd0, 1'b0, 1'b0, 12'd0);
    endtask

    // SPI port
    realtime spi_last_deselect = -1000.0;
    realtime spi_final_edge = 0.0;
    int spi_bit_index = 0;
    bit spi_cut_core = 0;
    bit spi_cut_receiver = 0;
    bit spi_release_core = 0;
    bit spi_release_receiver = 0;
    bit spi_no_jitter = 0;
    bit spi_hold_last = 0;

    task automatic spi_transfer(input logic [31:0] command, input int bits, output logic [15:0] read_data);
        logic [31:0] sampled;
        bit is_write;
        sampled = 32'd0;
        is_write = !command[31];

        // Keep the deselect time and vary the phase against the core clock
        if ($realtime < spi_last_deselect + SPI_GAP) #(spi_last_deselect + SPI_GAP - $realtime);
        if (!spi_no_jitter) #(random_time(core_period));

        spi_cs_n = 1'b0;
        spi_bit_index = 0;
        for (int i = 0; i < bits; i++) begin
            spi_mosi = command[31 - i];
            #(SPI_PERIOD / 2.0);

            // Hold the last rising edge while a test places it
            if (i == 31 && spi_hold_last) wait (!spi_hold_last);
            sampled[31 - i] = spi_miso;
            spi_sclk = 1'b1;
            spi_bit_index = i + 1;
            if (i == 31) begin
                spi_final_edge = $realtime;
                if (spi_cut_core || spi_cut_receiver) control_cut(spi_cut_core, spi_cut_receiver);
                if (spi_release_core || spi_release_receiver) control_release(spi_release_core, spi_release_receiver);
            end
            #(SPI_PERIOD / 2.0);
            spi_sclk = 1'b0;
        end
        #(SPI_PERIOD / 2.0);
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
        spi_last_deselect = $realtime;
        spi_cut_core = 0;
        spi_cut_receiver = 0;
        spi_release_core = 0;
        spi_release_receiver = 0;

        // Check miso's quiet bits
        if (rst_n && sampled[31:16] != 16'd0 && bits >= 16)
            fail($sformatf("spi_miso was %04h in the first 16 bits of transfer %08h", sampled[31:16], command));
        if (rst_n && is_write && bits == 32 && sampled[15:0] != 16'd0)
            fail($sformatf("spi_miso was %04h in the last 16 bits of write %08h", sampled[15:0], command));
        read_data = sampled[15:0];
    endtask

    task automatic spi_write(input logic [6:0] address, input logic [15:0] value);
        logic [15:0] ignored;
        spi_transfer({1'b0, address, 8'h00, value}, 32, ignored);
    endtask

    task automatic spi_read(input logic [6:0] address, output logic [15:0] value);
        spi_transfer({1'b1, address, 8'h00, 16'h0000}, 32, value);
    endtask

    task automatic spi_expect(input logic [6:0] address, input logic [15:0] expected, input string what);
        logic [15:0] value;
        spi_read(address, value);
        if (value !== expected) fail($sformatf("%s: register %02h read %04h, expected %04h", what, address, value, expected));
    endtask

    // Write a definition's registers and read each back
    task automatic configure(input int definition);
        int first;
        int count;
        first = field(definition, FIELD_CONFIG_START);
        count = field(definition, FIELD_CONFIG_COUNT);
        for (int c = first; c < first + count; c++) begin
            spi_write(7'(config_pairs[2 * c]), 16'(config_pairs[2 * c + 1]));
        end
        for (int c = first; c < first + count; c++) begin
            spi_expect(7'(config_pairs[2 * c]), 16'(config_pairs[2 * c + 1]), "read back after configuration");
        end
    endtask

    // Output port
    bit judging = 0;
    bit output_quiet = 0;
    bit cut_allowed = 0;
    logic [15:0] packet_words [18];
    int packet_fill = 0;
    int packet_size = 0;
    bit packet_open = 0;
    logic [15:0] pending_words [2048][PENDING_WORDS];
    int pending_fill [2048];
    int pending_packets [2048];
    int pending_sequence [2048][PENDING_PACKETS];
    int drop_packets_seen = 0;
    int packets_seen = 0;
    realtime last_out_clk_rise = -1.0;

    int received_count = 0;
    int received_send [MAX_RECEIVED];
    int received_precinct [MAX_RECEIVED];
    int received_position [MAX_RECEIVED];
    bit received_drop [MAX_RECEIVED];
    int received_start [MAX_RECEIVED];
    int received_length [MAX_RECEIVED];
    realtime received_time [MAX_RECEIVED];
    logic [15:0] received_words [MAX_RECEIVED_WORDS];
    int received_word_count = 0;
    int received_of [longint];

    // Every whole packet at the port in its order, with the frame it belongs to (-1 unknown)
    int port_count = 0;
    logic [31:0] port_header [MAX_PORT_PACKETS];
    int port_send [MAX_PORT_PACKETS];
    int port_chip_reset [MAX_PORT_PACKETS];
    realtime port_time [MAX_PORT_PACKETS];

    always @(posedge out_clk) begin
        if (judging && rst_n) begin
            check_out_clk();
            capture_word();
        end
    end

    always @(negedge rst_n) last_out_clk_rise = -1.0;

    always @(posedge core_clk) begin
        if (judging && (!rst_n || output_quiet) && out_valid) fail("out_valid is high while the core pipeline is in reset");
    end

    // The port may change only where out_clk falls, also when a soft reset clears it
    // A change is judged once its time step is over, at the next core edge or the next
    // change, because out_clk can fall after the port in the same step. rst_n clears the
    // port at once, so a change while it is low is not judged.
    realtime last_out_clk_fall = -1.0;
    realtime port_change_time = 0.0;
    bit port_change_pending = 0;
    bit port_change_in_reset = 0;
    int port_changes = 0;

    always @(negedge out_clk) last_out_clk_fall = $realtime;

    function automatic void judge_port_change();
        port_change_pending = 0;
        if (port_change_in_reset) return;
        port_changes++;
        if (last_out_clk_fall != port_change_time)
            fail($sformatf("the output port changed at %0.3f ns, where out_clk does not fall (now out_valid %b, out_sop %b, out_data %04h)",
                           port_change_time, out_valid, out_sop, out_data));
    endfunction

    always @(out_data or out_valid or out_sop) begin
        if (judging) begin
            if (port_change_pending && port_change_time != $realtime) judge_port_change();
            if (!port_change_pending) port_change_in_reset = 0;
            port_change_pending = 1;
            port_change_time = $realtime;
            port_change_in_reset = port_change_in_reset || !rst_n;
        end
    end

    always @(posedge core_clk) begin
        if (port_change_pending && port_change_time != $realtime) judge_port_change();
    end

    // After a core pipeline reset, the first packet must invert the frame bit of the last whole packet
    bit header_after_core_reset = 0;
    int headers_after_core_reset = 0;

    function automatic void check_header_after_core_reset(logic frame_bit);
        bit whole_since_reset;
        int last_bit;
        whole_since_reset = port_count > 0 && port_count <= MAX_PORT_PACKETS && port_chip_reset[port_count - 1] == chip_resets;
        last_bit = whole_since_reset ? int'(port_header[port_count - 1][27]) : 1;
        headers_after_core_reset++;
        if (int'(frame_bit) == last_bit && whole_since_reset)
            fail($sformatf("the first packet after a core pipeline reset has frame bit %0d, the same as the last whole packet", frame_bit));
        else if (int'(frame_bit) == last_bit)
            fail("the first packet after a core pipeline reset has frame bit 1, but no packet came whole since rst_n");
    endfunction

    function automatic void check_out_clk();
        if (last_out_clk_rise >= 0.0) begin
            real period;
            period = $realtime - last_out_clk_rise;
            if (period < 2.0 * core_period - 0.01 || period > 2.0 * core_period + 0.01)
                fail($sformatf("out_clk period %0.3f ns is not twice the core clock", period));
        end
        last_out_clk_rise = $realtime;
    endfunction

    function automatic void flush_output();
        packet_open = 0;
        packet_fill = 0;
        for (int key = 0; key < 2048; key++) begin
            pending_fill[key] = 0;
            pending_packets[key] = 0;
        end
    endfunction

    function automatic void capture_word();
        if (packet_open) begin
            if (!out_valid) begin
                if (!cut_allowed)
                    fail($sformatf("out_valid fell after word %0d of a %0d-word packet", packet_fill, packet_size));
                packet_open = 0;
                return;
            end
            if (out_sop) fail("out_sop is high inside a packet");
            packet_words[packet_fill] = out_data;
            packet_fill++;
        end else begin
            if (!out_valid) return;
            if (!out_sop) begin
                fail($sformatf("out_valid without out_sop outside a packet (word %04h)", out_data));
                return;
            end
            if (header_after_core_reset) begin
                header_after_core_reset = 0;
                check_header_after_core_reset(out_data[11]);
            end
            packet_open = 1;
            packet_words[0] = out_data;
            packet_fill = 1;
            packet_size = 2;
            return;
        end

        // Size the packet from its header
        if (packet_fill == 2) begin
            int length;
            length = int'({packet_words[0], packet_words[1]} >> 14) & 63;
            if (length > 32) begin
                fail($sformatf("packet header %04h%04h has length %0d", packet_words[0], packet_words[1], length));
                packet_open = 0;
                return;
            end
            packet_size = 2 + (length + 1) / 2;
        end
        if (packet_fill == packet_size) begin
            packet_open = 0;
            packet_done();
        end
    endfunction

    function automatic void packet_done();
        logic [31:0] header;
        int key;
        int length;
        header = {packet_words[0], packet_words[1]};
        key = int'(header[31:21]);
        length = int'(header[19:14]);
        packets_seen++;

        // Check the fields a packet fixes by itself
        if (!header[20] && header[9:0] != 10'd0)
            fail($sformatf("packet %08h is not a block's last but has stop %0d", header, header[9:0]));
        if (length % 2 == 1 && packet_words[packet_size - 1][7:0] != 8'd0)
            fail($sformatf("packet %08h of odd length ends with byte %02h, not zero", header, packet_words[packet_size - 1][7:0]));
        if (pending_fill[key] + packet_size > PENDING_WORDS) begin
            fail($sformatf("block of header %08h is longer than any cap allows", header));
            pending_fill[key] = 0;
            pending_packets[key] = 0;
            return;
        end

        // Log the packet in port order
        if (port_count < MAX_PORT_PACKETS) begin
            port_header[port_count] = header;
            port_send[port_count] = -1;
            port_chip_reset[port_count] = chip_resets;
            port_time[port_count] = $realtime;
            if (pending_packets[key] < PENDING_PACKETS) pending_sequence[key][pending_packets[key]] = port_count;
            port_count++;
        end else if (port_count == MAX_PORT_PACKETS) begin
            fail("too many packets for the bench's port table");
            port_count++;
        end

        for (int i = 0; i < packet_size; i++) begin
            pending_words[key][pending_fill[key] + i] = packet_words[i];
        end
        pending_fill[key] += packet_size;
        pending_packets[key]++;
        if (header[20]) block_done(key);
    endfunction

    // A block belongs to a frame only within a few line times of its own lines
    function automatic bit block_window_open(int send, int precinct);
        int definition;
        int own_line;
        real window;
        definition = send_definition[send];
        if (send_lines_done[send] == 0) return 1;
        own_line = 2 * precinct + 1;
        if (own_line > field(definition, FIELD_LINES) - 1) own_line = field(definition, FIELD_LINES) - 1;
        if (own_line > send_lines_done[send] - 1) own_line = send_lines_done[send] - 1;
        window = ((field(definition, FIELD_FLAGS) & FLAG_DROPS) != 0) ? 3.0 * LATENCY_LIMIT : LATENCY_LIMIT + 2.0;
        return $realtime <= send_line_end[send * MAX_LINES + own_line] + window * line_time(definition);
    endfunction

    // A block of a precinct can come out only once the line that emits it has begun
    function automatic bit emission_started(int send, int precinct);
        int lines;
        lines = field(send_definition[send], FIELD_LINES);
        return send_lines_done[send] >= ((2 * precinct + 2 < lines) ? 2 * precinct + 2 : lines);
    endfunction

    // Compare a pending block with an expected form, the frame bit aside
    function automatic bit pending_matches(int key, int entry);
        int expected_first;
        int i;
        expected_first = entry_field(entry, ENTRY_OFFSET);
        if (pending_fill[key] != entry_field(entry, ENTRY_LENGTH)) return 0;
        i = 0;
        while (i < pending_fill[key]) begin
            int payload;
            payload = ((int'({words[expected_first + i], words[expected_first + i + 1]} >> 14) & 63) + 1) / 2;
            for (int w = 0; w < 2 + payload; w++) begin
                if (((pending_words[key][i + w] ^ words[expected_first + i + w]) & ((w == 0) ? 16'hF7FF : 16'hFFFF)) != 16'd0)
                    return 0;
            end
            i += 2 + payload;
        end
        return 1;
    endfunction

    // Tell whether a pending block is an outcome that a frame's block permits
    function automatic bit block_fits(int key, bit drop, int send, int precinct, int position);
        int definition;
        int allowed;
        definition = send_definition[send];
        allowed = group_allowed[group_key(definition, precinct, position)];
        if (send_mode[send] == MODE_ABANDONED) return 1;
        if (send_mode[send] == MODE_CUT && emission_end(send, precinct) + EMISSION_MARGIN > send_cut_time[send])
            allowed = allowed | ALLOW_DROP | ALLOW_ABSENT;
        if (drop) return (allowed & ALLOW_DROP) != 0;
        if ((allowed & ALLOW_ANY) != 0) return 1;
        for (int chain = 0; chain <= precinct; chain++) begin
            if (entry_of.exists(entry_key(definition, precinct, position, chain))
                    && (entry_field(entry_of[entry_key(definition, precinct, position, chain)], ENTRY_ALLOWED) & ALLOW_CODED) != 0
                    && pending_matches(key, entry_of[entry_key(definition, precinct, position, chain)]))
                return 1;
        end
        return 0;
    endfunction

    function automatic void block_done(int key);
        logic [31:0] header;
        bit drop;
        int position;
        int frame_bit;
        int precinct_low;
        int send;
        int precinct;
        int first_send;
        int first_precinct;
        header = {pending_words[key][0], pending_words[key][1]};
        drop = pending_packets[key] == 1 && header[19:14] == 6'd0 && header[13:10] == 4'd15 && header[9:0] == 10'd1023;
        position = key >> 7;
        frame_bit = (key >> 6) & 1;
        precinct_low = key & 63;
        if (drop) drop_packets_seen++;

        // Find the frame it belongs to from its precinct, its time and its content, never
        // from its frame bit, which check_frame_bits judges against this choice
        send = -1;
        precinct = -1;
        first_send = -1;
        first_precinct = -1;
        for (int s = 0; s < send_count && send < 0; s++) begin
            int definition;
            if (!send_started[s]) continue;
            if (send_mode[s] == MODE_ABANDONED && $realtime > send_cut_time[s] + SOFT_RESET_SETTLE) continue;
            definition = send_definition[s];
            for (int k = precinct_low; k < field(definition, FIELD_PRECINCTS); k += 64) begin
                if (!block_window_open(s, k) || !emission_started(s, k)) continue;
                if (!group_allowed.exists(group_key(definition, k, position)) || received_of.exists(received_key(s, k, position)))
                    continue;
                if (first_send < 0) begin
                    first_send = s;
                    first_precinct = k;
                end
                if (block_fits(key, drop, s, k, position)) begin
                    send = s;
                    precinct = k;
                    break;
                end
            end
        end

        // Let the evaluation report a block that fits no frame against the first that could take it
        if (send < 0) begin
            send = first_send;
            precinct = first_precinct;
        end

        if (send < 0) begin
            fail($sformatf("unexpected block: position %0d, precinct %0d modulo 64, frame bit %0d%s",
                           position, precinct_low, frame_bit, drop ? " (drop packet)" : ""));
        end else begin
            int definition;
            definition = send_definition[send];
            for (int p = 0; p < pending_packets[key] && p < PENDING_PACKETS; p++) begin
                if (pending_sequence[key][p] < MAX_PORT_PACKETS) port_send[pending_sequence[key][p]] = send;
            end

            if (received_count >= MAX_RECEIVED || received_word_count + pending_fill[key] > MAX_RECEIVED_WORDS) begin
                fail("too many blocks for the bench's receive table");
            end else begin
                int index;
                index = received_count;
                received_count++;
                received_send[index] = send;
                received_precinct[index] = precinct;
                received_position[index] = position;
                received_drop[index] = drop;
                received_start[index] = received_word_count;
                received_length[index] = pending_fill[key];
                received_time[index] = $realtime;
                for (int i = 0; i < pending_fill[key]; i++) begin
                    received_words[received_word_count + i] = pending_words[key][i];
                end
                received_word_count += pending_fill[key];
                received_of[received_key(send, precinct, position)] = index;
                if ((group_allowed[group_key(definition, precinct, position)] & ALLOW_ABSENT) == 0)
                    send_required_received[send]++;
                if (drop) send_drop_packets[send]++;
            end
        end
        pending_fill[key] = 0;
        pending_packets[key] = 0;
    endfunction

    // Resets
    bit core_in_reset = 0;

    task automatic chip_reset();
        realtime now;
        now = $realtime;

        // Give up every frame the reset cuts
        for (int s = 0; s < send_count; s++) begin
            if (send_started[s] && send_mode[s] != MODE_ABANDONED && send_mode[s] != MODE_IGNORED
                    && !send_complete(s) && send_in_flight(s)) begin
                send_mode[s] = MODE_ABANDONED;
                send_cut_time[s] = now;
            end
        end
        cut_allowed = 1;
        rst_n = 1'b0;
        flush_output();
        #(RESET_LENGTH);
        rst_n = 1'b1;
        reset_release_time = $realtime;
        chip_resets++;
        frames_since_reset = 0;
        core_in_reset = 0;
        receiver_in_reset = 0;
        output_quiet = 0;
        drop_packets_seen = 0;
        header_after_core_reset = 0;
        judging = 1;
        cut_allowed = 0;
    endtask

    task automatic control_cut(input bit core, input bit receiver);
        realtime now;
        now = $realtime;
        for (int s = 0; s < send_count; s++) begin
            if (!send_started[s] || send_mode[s] == MODE_IGNORED || send_mode[s] == MODE_ABANDONED) continue;
            if (core && !send_complete(s) && send_in_flight(s)) begin
                send_mode[s] = MODE_ABANDONED;
                send_cut_time[s] = now;
            end else if (receiver && send_mode[s] == MODE_EXACT
                         && (send_sending[s] || now < send_end_time[s] + EMISSION_MARGIN)) begin
                send_mode[s] = MODE_CUT;
                send_cut_time[s] = now;
            end
        end
        if (core) begin
            core_in_reset = 1;
            cut_allowed = 1;
            fork
                begin
                    #(SOFT_RESET_SETTLE);
                    flush_output();
                    output_quiet = core_in_reset;
                end
            join_none
        end
        if (receiver) receiver_in_reset = 1;
    endtask

    function automatic void check_out_clk_running(string what);
        if (last_out_clk_rise < 0.0 || $realtime - last_out_clk_rise > 4.0 * core_period)
            fail({"out_clk is not running ", what});
    endfunction

    task automatic control_release(input bit core, input bit receiver);
        check_out_clk_running("at the end of a soft reset");
        if (core) begin
            core_in_reset = 0;
            output_quiet = 0;
            cut_allowed = 0;
            header_after_core_reset = 1;
        end
        if (receiver) receiver_in_reset = 0;
    endtask

    // Hold a soft reset for one transfer and release it with the next
    task automatic control_pulse(input logic [1:0] bits);
        spi_cut_core = bits[0];
        spi_cut_receiver = bits[1];
        spi_write(REGISTER_CONTROL, {14'd0, bits});
        spi_release_core = bits[0];
        spi_release_receiver = bits[1];
        spi_write(REGISTER_CONTROL, 16'd0);
    endtask

    // Frame helpers
    task automatic guard_after_reset();
        if ($realtime < reset_release_time + FRAME_GUARD) #(reset_release_time + FRAME_GUARD - $realtime);
    endtask

    bit frames_probe = 0;

    task automatic play(input int definition);
        int send;
        guard_after_reset();
        send = new_send(definition, 1);
        note($sformatf("frame %0d: definition %0d, %0d lines", send, definition, field(definition, FIELD_LINES_SENT)));
        if (!frames_probe) begin
            send_frame(send);
            return;
        end

        // Read FRAMES with its fetch window placed at random around the frame start
        fork
            begin
                sensor_idle(40, 1'b0);
                send_frame(send);
            end
            begin
                logic [15:0] value;
                logic [15:0] count_before;
                count_before = 16'(frames_since_reset - 1);
                #(random_time(1000.0));
                spi_read(REGISTER_FRAMES, value);
                if (value != count_before && value != count_before + 16'd1)
                    fail($sformatf("FRAMES read %04h across a frame start, neither %04h nor %04h", value, count_before, count_before + 16'd1));
            end
        join
    endtask

    function automatic realtime last_line_end();
        realtime latest;
        latest = 0.0;
        for (int s = 0; s < send_count; s++) begin
            if (send_lines_done[s] > 0 && send_line_end[s * MAX_LINES + send_lines_done[s] - 1] > latest)
                latest = send_line_end[s * MAX_LINES + send_lines_done[s] - 1];
        end
        return latest;
    endfunction

    // Wait for every expected block, or for the latency limit and some more
    task automatic drain(input bit full);
        realtime deadline;
        real longest;
        longest = 0.0;
        for (int d = 0; d < definition_count; d++) begin
            if (line_time(d) > longest) longest = line_time(d);
        end
        deadline = last_line_end() + (LATENCY_LIMIT + 1.5) * longest + 2000.0;
        while ($realtime < deadline && (full || !all_complete())) #(1000.0);
        #(2000.0);
    endtask

    // Read STATUS, DROPS and FRAMES against what the bench saw
    task automatic check_counters(input logic [15:0] status, input string what);
        spi_expect(REGISTER_STATUS, status, {what, ": STATUS"});
        spi_expect(REGISTER_DROPS, 16'(drop_packets_seen > 65535 ? 65535 : drop_packets_seen), {what, ": DROPS"});
        spi_expect(REGISTER_FRAMES, 16'(frames_since_reset), {what, ": FRAMES"});
    endtask

    // Evaluation
    bit evaluated = 0;
    real worst_latency = 0.0;
    real measured_pixels = 0.0;
    real measured_time = 0.0;
    int measured_frames = 0;

    function automatic bit compare_block(int received, int entry, int send, int precinct, int position);
        int received_first;
        int expected_first;
        int length;
        int i;
        received_first = received_start[received];
        expected_first = entry_field(entry, ENTRY_OFFSET);
        length = entry_field(entry, ENTRY_LENGTH);
        if (received_length[received] != length) begin
            fail($sformatf("frame %0d precinct %0d position %0d: %0d words, expected %0d (first header %04h%04h, expected %04h%04h)",
                           send, precinct, position, received_length[received], length,
                           received_words[received_first], received_words[received_first + 1],
                           words[expected_first], words[expected_first + 1]));
            return 0;
        end
        i = 0;
        while (i < length) begin
            int payload;
            logic [15:0] mask;
            payload = ((int'({words[expected_first + i], words[expected_first + i + 1]} >> 14) & 63) + 1) / 2;
            for (int w = 0; w < 2 + payload; w++) begin
                // Mask the frame bit, which the bench checks per frame
                mask = (w == 0) ? 16'hF7FF : 16'hFFFF;
                if (((received_words[received_first + i + w] ^ words[expected_first + i + w]) & mask) != 16'd0) begin
                    fail($sformatf("frame %0d precinct %0d position %0d: word %0d is %04h, expected %04h",
                                   send, precinct, position, i + w, received_words[received_first + i + w],
                                   words[expected_first + i + w]));
                    return 0;
                end
            end
            i += 2 + payload;
        end
        return 1;
    endfunction

    function automatic realtime emission_end(int send, int precinct);
        int definition;
        int lines;
        int line;
        definition = send_definition[send];
        lines = field(definition, FIELD_LINES);
        line = 2 * precinct + 2;
        if (line <= lines - 1) begin
            if (send_lines_done[send] <= line) return 1.0e12;
            return send_line_end[send * MAX_LINES + line];
        end
        if (send_lines_done[send] < lines) return 1.0e12;
        return send_line_end[send * MAX_LINES + lines - 1] + line_time(definition);
    endfunction

    function automatic void evaluate_send(int send);
        int definition;
        int precincts;
        int mode;
        bit any_drop;
        real frame_latency;
        definition = send_definition[send];
        precincts = field(definition, FIELD_PRECINCTS);
        mode = send_mode[send];
        any_drop = 0;
        frame_latency = 0.0;

        for (int j = 0; j < 16; j++) begin
            int last_drop;
            last_drop = -1;
            for (int k = 0; k < precincts; k++) begin
                int allowed;
                int received;
                longint group;
                group = group_key(definition, k, j);
                if (!group_allowed.exists(group)) continue;
                allowed = group_allowed[group];
                if (mode == MODE_CUT && emission_end(send, k) + EMISSION_MARGIN > send_cut_time[send])
                    allowed = allowed | ALLOW_DROP | ALLOW_ABSENT;

                if (!received_of.exists(received_key(send, k, j))) begin
                    if ((allowed & ALLOW_ABSENT) == 0) fail($sformatf("frame %0d precinct %0d position %0d: no packet", send, k, j));
                    continue;
                end
                received = received_of[received_key(send, k, j)];

                if (received_drop[received]) begin
                    any_drop = 1;
                    if ((allowed & ALLOW_DROP) == 0) fail($sformatf("frame %0d precinct %0d position %0d: dropped", send, k, j));
                    else note($sformatf("frame %0d precinct %0d position %0d: drop packet", send, k, j));
                    last_drop = k;
                    continue;
                end

                // Accept any content where the registers changed or were out of range
                if ((allowed & ALLOW_ANY) != 0) continue;

                // Compare with the form its chain of contexts gives
                if (!entry_of.exists(entry_key(definition, k, j, last_drop + 1))
                        || (entry_field(entry_of[entry_key(definition, k, j, last_drop + 1)], ENTRY_ALLOWED) & ALLOW_CODED) == 0) begin
                    fail($sformatf("frame %0d precinct %0d position %0d: coded, but a drop packet was expected", send, k, j));
                    continue;
                end
                void'(compare_block(received, entry_of[entry_key(definition, k, j, last_drop + 1)], send, k, j));
            end
        end

        // Latency of every precinct, from its own last line to its last word
        if ((field(definition, FIELD_FLAGS) & FLAG_MEASURED) != 0 && mode == MODE_EXACT) begin
            for (int k = 0; k < precincts; k++) begin
                int own_line;
                realtime done;
                real latency;
                own_line = 2 * k + 1;
                if (own_line > field(definition, FIELD_LINES) - 1) own_line = field(definition, FIELD_LINES) - 1;
                done = 0.0;
                for (int j = 0; j < 16; j++) begin
                    if (received_of.exists(received_key(send, k, j)) && received_time[received_of[received_key(send, k, j)]] > done)
                        done = received_time[received_of[received_key(send, k, j)]];
                end
                latency = (done - send_line_end[send * MAX_LINES + own_line]) / line_time(definition);
                if (latency > frame_latency) frame_latency = latency;
                if (latency > LATENCY_LIMIT)
                    fail($sformatf("frame %0d precinct %0d: latency %0.3f line times", send, k, latency));
            end
            if (frame_latency > worst_latency) worst_latency = frame_latency;
            if (!any_drop) begin
                measured_pixels += real'(field(definition, FIELD_LINES) * LINE_PIXELS);
                measured_time += send_active[send];
                measured_frames++;
            end
            note($sformatf("frame %0d: worst latency %0.3f line times%s", send, frame_latency, any_drop ? ", blocks dropped" : ""));
        end
    endfunction

    // Split the packet stream into frames at each change of the frame bit, as a decoder that
    // follows the chapter does, and compare the split with the frames that sent the packets.
    // A chip reset restarts the stream at frame bit 0. Packets of blocks that a reset cut
    // belong to no known frame and go with either side of a split.
    function automatic void check_frame_bits();
        int chip_reset_seen;
        int current_bit;
        int current_send;
        int splits;
        bit left [MAX_SENDS];
        chip_reset_seen = -1;
        current_bit = -1;
        current_send = -1;
        splits = 0;
        for (int s = 0; s < MAX_SENDS; s++) left[s] = 0;

        for (int p = 0; p < port_count && p < MAX_PORT_PACKETS; p++) begin
            int frame_bit;
            int send;
            frame_bit = int'(port_header[p][27]);
            send = port_send[p];

            // Start a new frame at a chip reset or a change of the bit
            if (port_chip_reset[p] != chip_reset_seen || frame_bit != current_bit) begin
                if (port_chip_reset[p] != chip_reset_seen && frame_bit != 0)
                    fail($sformatf("the first packet after rst_n, header %08h at %0.3f us, has frame bit 1",
                                   port_header[p], port_time[p] / 1000.0));
                if (current_send >= 0) left[current_send] = 1;
                if (send >= 0 && left[send])
                    fail($sformatf("frame %0d's packets change their frame bit to %0d at header %08h at %0.3f us",
                                   send, frame_bit, port_header[p], port_time[p] / 1000.0));
                chip_reset_seen = port_chip_reset[p];
                current_bit = frame_bit;
                current_send = send;
                splits++;
                continue;
            end

            // Within one frame of the split every packet must come from one frame sent
            if (send < 0) continue;
            if (current_send < 0) begin
                current_send = send;
            end else if (send != current_send) begin
                fail($sformatf("frames %0d and %0d both have frame bit %0d, so a decoder takes header %08h at %0.3f us for frame %0d",
                               current_send, send, frame_bit, port_header[p], port_time[p] / 1000.0, current_send));
                left[current_send] = 1;
                current_send = send;
            end
        end
        note($sformatf("frame bit: %0d packets split into %0d frames at its changes", port_count, splits));
    endfunction

    function automatic void evaluate();
        if (evaluated) return;
        evaluated = 1;
        check_frame_bits();
        for (int s = 0; s < send_count; s++) begin
            if (send_started[s] && (send_mode[s] == MODE_EXACT || send_mode[s] == MODE_CUT)) evaluate_send(s);
        end
        for (int key = 0; key < 2048; key++) begin
            if (pending_fill[key] != 0)
                fail($sformatf("block of position %0d precinct %0d modulo 64 never got its last packet", key >> 7, key & 63));
        end
        if (packet_open) fail("the run ended inside a packet");
    endfunction

    task automatic finish_run();
        if (finished) return;
        finished = 1;
        check_out_clk_running("at the end of the run");
        evaluate();
        if (measured_frames > 0) begin
            $display("FIGURE mpixel_per_s %0.3f", measured_time > 0.0 ? measured_pixels / measured_time * 1000.0 : 0.0);
            $display("FIGURE latency_lines %0.3f", worst_latency);
        end
        note($sformatf("%0d packets, %0d blocks, %0d drop packets, %0d port changes, %0d failures", packets_seen, received_count,
                       drop_packets_seen, port_changes, failures));
        if (failures == 0) $display("BENCH PASS");
        else $display("BENCH FAIL (%0d failures)", failures);
        $finish;
    endtask

    // Cut a frame's first packet on the port with a core pipeline reset
    // The write of CONTROL 1 starts in the frame's last line and holds its last SPI edge
    // until the packet's header is at the port. The edge then goes at the case's offset
    // from the capture of the packet's last word, so that the cut falls before or after it.
    int cuts_short = 0;
    int cuts_whole = 0;

    function automatic bit sends_complete_before(int send);
        for (int s = 0; s < send; s++) begin
            if (!send_complete(s)) return 0;
        end
        return 1;
    endfunction

    task automatic cut_first_packet(input int send);
        int definition;
        int index;
        realtime offset;
        realtime first_capture;
        realtime last_capture;
        realtime edge_time;
        logic [15:0] high_half;
        logic [31:0] header;
        string outcome;
        definition = send_definition[send];
        offset = real'(field(definition, FIELD_CUT_OFFSET)) / 1000.0;

        wait (send_sending[send] && send_lines_done[send] >= field(definition, FIELD_LINES_SENT) - 1);
        spi_hold_last = 1;
        fork
            begin
                spi_cut_core = 1;
                spi_write(REGISTER_CONTROL, 16'd1);
            end
            begin
                // Take the first header that comes after every earlier frame has finished
                while (!sends_complete_before(send)) @(posedge out_clk);
                @(posedge out_clk iff (out_valid && out_sop));
                first_capture = $realtime;
                high_half = out_data;
                index = port_count;
                @(posedge out_clk);
                header = {high_half, out_data};
                last_capture = first_capture + real'(1 + (int'(header[19:14]) + 1) / 2) * 2.0 * core_period;
                edge_time = last_capture + offset;
                if (spi_bit_index != 31 || edge_time < $realtime + 0.001)
                    fail($sformatf("frame %0d: the reset write cannot place its last edge %0.3f ns from the first packet's last word",
                                   send, offset));
                else
                    #(edge_time - $realtime);
                spi_hold_last = 0;
            end
        join
        if (spi_final_edge < edge_time - 0.001 || spi_final_edge > edge_time + 0.001)
            fail($sformatf("frame %0d: the reset write's last edge came at %0.3f ns, not at %0.3f ns", send, spi_final_edge, edge_time));

        // Judge the first packet whole or cut, as the FPGA took it
        if (last_capture > edge_time + SOFT_RESET_SETTLE) #(last_capture - $realtime + 1.0);
        else #(edge_time + SOFT_RESET_SETTLE - $realtime + 1.0);
        if (port_count > index && index < MAX_PORT_PACKETS && port_header[index] == header) begin
            port_send[index] = send;
            cuts_whole++;
            outcome = "whole";
        end else begin
            cuts_short++;
            outcome = "cut";
        end
        note($sformatf("frame %0d: reset write's last edge %0.1f ns from the first packet's last word, header %08h %s",
                       send, offset, header, outcome));
        spi_release_core = 1;
        spi_write(REGISTER_CONTROL, 16'd0);
    endtask

    // Runs
    task automatic play_all();
        configure(0);
        for (int d = 0; d < definition_count; d++) begin
            int send;
            if ((field(d, FIELD_FLAGS) & FLAG_MIDFRAME) != 0) begin
                // Write the registers once the frame's first line is in
                drain(0);
                send = send_count;
                fork
                    play(d);
                    begin
                        wait (send_count > send && send_lines_done[send] >= 1);
                        note($sformatf("registers written in mid-frame %0d", send));
                        configure(d);
                    end
                join
                continue;
            end
            if (d > 0 && field(d, FIELD_CONFIG_COUNT) > 0) begin
                drain(0);
                configure(d);
            end
            if ((field(d, FIELD_FLAGS) & FLAG_RECEIVER_PULSE) != 0) begin
                // Reset the receiver for one transfer inside the frame's line 0
                send = send_count;
                fork
                    play(d);
                    begin
                        wait (send_count > send && send_sending[send]);
                        #(1000.0);
                        note($sformatf("CONTROL 2 for one transfer in line 0 of frame %0d", send));
                        control_pulse(2'b10);
                        if (send_lines_done[send] != 0) fail("the receiver reset ended after line 0");
                    end
                join
                continue;
            end
            if ((field(d, FIELD_FLAGS) & FLAG_CORE_CUT) != 0) begin
                send = send_count;
                fork
                    play(d);
                    begin
                        wait (send_count > send);
                        cut_first_packet(send);
                    end
                join
                continue;
            end
            play(d);
        end
        drain(1);
    endtask

    task automatic run_workload();
        play_all();
        check_counters(16'd0, "after the workload");
    endtask

    task automatic run_noise();
        play_all();
        check_counters(16'd0, "after the noise frames");
    endtask

    task automatic run_heights();
        frames_probe = 1;
        play_all();

        // Out-of-range registers may drop blocks
        check_counters((drop_packets_seen > 0) ? STATUS_DROP : 16'd0, "after the frame heights");
    endtask

    task automatic run_wrap();
        play_all();
        check_counters(16'd0, "after the long frame");
    endtask

    // Frames that send no packet between frames that do
    task automatic run_no_packet();
        play_all();
        check_counters(STATUS_FRAMING | ((drop_packets_seen > 0) ? STATUS_DROP : 16'd0), "after the frames without packets");
    endtask

    // Frame starts held while the last precinct of the frame before is emitted
    task automatic run_held_frames();
        play_all();
        check_counters(STATUS_FRAMING | ((drop_packets_seen > 0) ? STATUS_DROP : 16'd0), "after the held frames");
    endtask

    // Core pipeline resets that cut the first packet of a frame, each followed by the next frame
    task automatic run_cut_first();
        play_all();
        note($sformatf("%0d first packets cut, %0d whole before the reset, %0d first headers after a core reset",
                       cuts_short, cuts_whole, headers_after_core_reset));
        if (cuts_short == 0 || cuts_whole == 0) fail("the resets did not fall both before and after the last word of a first packet");
        check_counters(16'd0, "after the cut packets");
    endtask

    // Short blanking: every block is coded or dropped, then a normal frame is exact
    task automatic run_drops();
        logic [15:0] status;
        logic [15:0] drops;
        configure(0);
        for (int d = 0; d < definition_count; d++) play(d);
        drain(1);

        spi_read(REGISTER_STATUS, status);
        spi_read(REGISTER_DROPS, drops);
        note($sformatf("STATUS %04h, DROPS %0d, drop packets %0d", status, drops, drop_packets_seen));
        if ((status & STATUS_FRAMING) == 0) fail("STATUS.framing is clear after too-short blanking");
        if (((status & STATUS_DROP) != 0) != (drop_packets_seen > 0)) fail("STATUS.drop disagrees with the drop packets");
        if ((status & STATUS_OVERFLOW) != 0) fail("STATUS.overflow is set");
        if (drops != 16'(drop_packets_seen)) fail("DROPS disagrees with the drop packets");
        if (drop_packets_seen == 0) fail("no block was dropped, so the run does not reach a drop");
        spi_expect(REGISTER_FRAMES, 16'(frames_since_reset), "FRAMES");

        // Clear DROPS and STATUS
        spi_write(REGISTER_DROPS, 16'h1234);
        spi_expect(REGISTER_DROPS, 16'd0, "DROPS after a write");
        spi_write(REGISTER_STATUS, 16'h0007);
        spi_expect(REGISTER_STATUS, 16'd0, "STATUS after writing ones");
    endtask

    // Framing errors, each followed by its status and a normal frame
    task automatic run_framing();
        logic [15:0] status;
        configure(0);
        frames_probe = 1;
        for (int d = 0; d < definition_count; d++) begin
            bit framing;
            play(d);

            // Keep a short frame blanking short, and read the status after the next frame
            if (field(d, FIELD_FRAME_BLANK) < MIN_FRAME_BLANK) continue;
            drain(0);
            framing = (field(d, FIELD_FLAGS) & FLAG_FRAMING) != 0;
            spi_read(REGISTER_STATUS, status);
            if (((status & STATUS_FRAMING) != 0) != framing)
                fail($sformatf("definition %0d: STATUS.framing is %0d", d, (status & STATUS_FRAMING) != 0));
            if ((status & (STATUS_OVERFLOW | STATUS_DROP)) != ((drop_packets_seen > 0) ? STATUS_DROP : 16'd0))
                fail($sformatf("definition %0d: STATUS is %04h", d, status));
            spi_write(REGISTER_STATUS, STATUS_FRAMING);
            spi_expect(REGISTER_STATUS, (drop_packets_seen > 0) ? STATUS_DROP : 16'd0, "STATUS after clearing framing");
        end

        // Raise lval outside a frame
        sensor_stray_line();
        #(500.0);
        spi_expect(REGISTER_STATUS, STATUS_FRAMING | ((drop_packets_seen > 0) ? STATUS_DROP : 16'd0), "STATUS after lval outside fval");
        spi_write(REGISTER_STATUS, 16'h0007);
        drain(1);
        note($sformatf("%0d drop packets from aborted frames", drop_packets_seen));
        check_counters(16'd0, "after the framing errors");
    endtask

    // Chip reset at its minimum length in mid-traffic, swept across the clock phases
    task automatic run_reset_chip();
        int points;
        int cut_bits [3];
        cut_bits = '{4, 20, 31};
        configure(0);
        play(0);
        drain(0);

        points = 8;
        for (int point = 0; point < points; point++) begin
            int send;
            realtime offset;
            realtime phase;
            send = new_send(0, 1);
            offset = random_time(real'(field(0, FIELD_LINES)) * line_time(0) + 3.0 * line_time(0));
            phase = real'(point) * (CLOCK_GRID + 7.5) / real'(points) + 0.05;
            fork
                begin
                    guard_after_reset();
                    send_frame(send);
                end
                begin
                    // Release on the grid where both clocks repeat, plus the phase
                    #(FRAME_GUARD + offset);
                    #(3.0 * CLOCK_GRID - grid_phase($realtime) + phase - RESET_LENGTH);
                    note($sformatf("chip reset %0d of %0d", point + 1, points));
                    chip_reset();

                    // Access the registers at once
                    spi_no_jitter = 1;
                    #(0.5);
                    configure(0);
                    spi_no_jitter = 0;
                end
            join
            play(0);
            drain(0);
            spi_expect(REGISTER_FRAMES, 16'(frames_since_reset), "FRAMES after a chip reset in mid-frame");
        end

        // Cut SPI writes with a chip reset early, in the middle and over the last edge
        foreach (cut_bits[i]) begin
            note($sformatf("chip reset at bit %0d of an SPI write", cut_bits[i]));
            fork
                spi_write(REGISTER_OFFSET, 16'h0123);
                begin
                    wait (spi_bit_index == cut_bits[i]);
                    #(3.0);
                    chip_reset();
                end
            join
            expect_reset_values("after a reset inside a write");
        end

        // Reset across each core cycle of a write's crossing into the core
        note("chip reset swept across the crossing of an SPI write");
        for (int point = 0; point < 8; point++) begin
            fork
                spi_write(REGISTER_LINES, 16'd5);
                begin
                    // Wait for this write's own last edge, not the index left by the read before
                    wait (spi_bit_index != 32);
                    wait (spi_bit_index == 32);
                    #(real'(point) * (CLOCK_GRID + 7.5) / 8.0 + 0.3);
                    chip_reset();
                end
            join
            spi_expect(REGISTER_LINES, 16'd1024,
                       $sformatf("LINES after a reset %0.2f ns after its write's last edge", real'(point) * (CLOCK_GRID + 7.5) / 8.0 + 0.3));
        end

        // Transfers whose spi_cs_n falls 15 ns or more before rst_n rises are ignored to their end
        note("SPI transfers starting inside a chip reset");
        for (int point = 0; point < 10; point++) begin
            realtime lead;
            lead = 15.0 + real'(point) * (RESET_LENGTH - 20.0) / 9.0;
            #(SPI_GAP + CLOCK_GRID - grid_phase($realtime) + random_time(CLOCK_GRID));
            fork
                chip_reset();
                begin
                    logic [15:0] value;
                    #(RESET_LENGTH - lead);
                    spi_no_jitter = 1;
                    if (point % 2 == 0) begin
                        spi_write(REGISTER_LINES, 16'd5);
                    end else begin
                        spi_read(REGISTER_ID, value);
                        if (value != 16'd0)
                            fail($sformatf("a read whose spi_cs_n fell %0.2f ns before rst_n rose returned %04h", lead, value));
                    end
                    spi_no_jitter = 0;
                end
            join
            spi_expect(REGISTER_LINES, 16'd1024,
                       $sformatf("LINES after a write whose spi_cs_n fell %0.2f ns before rst_n rose", lead));
        end
        configure(0);
        play(0);
        drain(1);
        check_counters(16'd0, "after the chip resets");
    endtask

    // Read the reset values that the specification gives
    task automatic expect_reset_values(input string what);
        spi_expect(REGISTER_ID, ID_VALUE, {"ID ", what});
        spi_expect(REGISTER_CONTROL, 16'd0, {"CONTROL ", what});
        spi_expect(REGISTER_LINES, 16'd1024, {"LINES ", what});
        spi_expect(REGISTER_OFFSET, 16'd0, {"OFFSET ", what});
        spi_expect(REGISTER_GAIN, 16'd1024, {"GAIN ", what});
        spi_expect(REGISTER_BUDGET, 16'd1024, {"BUDGET ", what});
        spi_expect(REGISTER_CAP, 16'd144, {"CAP ", what});
        spi_expect(REGISTER_STATUS, 16'd0, {"STATUS ", what});
        spi_expect(REGISTER_DROPS, 16'd0, {"DROPS ", what});
        spi_expect(REGISTER_FRAMES, 16'd0, {"FRAMES ", what});
    endtask

    // Soft resets alone and together, in mid-traffic
    task automatic run_reset_soft();
        logic [1:0] kinds [6];
        logic [15:0] status;
        configure(0);
        play(0);
        drain(0);
        kinds = '{2'b01, 2'b01, 2'b10, 2'b11, 2'b10, 2'b11};

        for (int point = 0; point < 6; point++) begin
            int send;
            realtime offset;
            send = new_send(0, 1);
            if (point == 1) offset = real'(field(0, FIELD_LINES)) * line_time(0) + random_time(2.0 * line_time(0));
            else offset = random_time(real'(field(0, FIELD_LINES)) * line_time(0));
            fork
                begin
                    guard_after_reset();
                    send_frame(send);
                end
                begin
                    guard_after_reset();
                    #(offset);
                    if (point == 5) begin
                        // Hold both soft resets and pulse the chip reset over them
                        note("CONTROL 3 with a chip reset over it");
                        spi_cut_core = 1;
                        spi_cut_receiver = 1;
                        spi_write(REGISTER_CONTROL, 16'd3);
                        chip_reset();
                    end else if (point == 4) begin
                        // Keep the receiver in reset across a frame start
                        note("CONTROL 2 held across a frame start");
                        spi_cut_receiver = 1;
                        spi_write(REGISTER_CONTROL, 16'd2);
                    end else begin
                        note($sformatf("CONTROL %0d for one transfer", kinds[point]));
                        control_pulse(kinds[point]);
                    end
                    configure(0);
                end
            join

            // Release the receiver while a frame runs, which it must ignore
            if (point == 4) begin
                int ignored;
                ignored = new_send(0, 0);
                fork
                    send_frame(ignored);
                    begin
                        #(0.5 * line_time(0));
                        spi_release_receiver = 1;
                        spi_write(REGISTER_CONTROL, 16'd0);
                    end
                join
            end
            play(0);
            drain(0);
            spi_expect(REGISTER_FRAMES, 16'(frames_since_reset), "FRAMES after a soft reset");
        end

        // Start a frame just after each soft reset ends
        for (int kind = 1; kind <= 3; kind++) begin
            note($sformatf("CONTROL %0d, then a frame %0.0f ns after its release", kind, RELEASE_TO_FRAME));
            spi_cut_core = kind[0];
            spi_cut_receiver = kind[1];
            spi_write(REGISTER_CONTROL, 16'(kind));
            spi_release_core = kind[0];
            spi_release_receiver = kind[1];
            spi_write(REGISTER_CONTROL, 16'd0);
            #(RELEASE_TO_FRAME - SPI_PERIOD / 2.0 - SENSOR_PERIOD);
            play(0);
            drain(0);
        end

        // An odd height whose last precinct the next frame cuts, then CONTROL 1 between frames
        note("odd height cut by a frame under one line time later, then CONTROL 1 between frames");
        drain(0);
        configure(1);
        play(1);
        play(2);
        drain(0);
        control_pulse(2'b01);
        play(3);
        play(3);
        drain(1);

        // The soft resets leave framing and drop bits to the cut frames, so read only these
        spi_read(REGISTER_STATUS, status);
        if ((status & STATUS_OVERFLOW) != 0) fail("STATUS.overflow is set after the soft resets");
        spi_expect(REGISTER_FRAMES, 16'(frames_since_reset), "FRAMES after the soft resets");
    endtask

    // Registers, unused addresses, short transfers and STATUS clearing against its event
    task automatic run_spi();
        logic [15:0] value;
        logic [6:0] unused [12];

        // Reset values from the case
        for (int c = field(0, FIELD_CONFIG_START); c < field(0, FIELD_CONFIG_START) + field(0, FIELD_CONFIG_COUNT); c++) begin
            spi_expect(7'(config_pairs[2 * c]), 16'(config_pairs[2 * c + 1]), "reset value");
        end

        // Write and read every writable register
        note("register read and write");
        check_register(REGISTER_LINES, 16'h07FF);
        check_register(REGISTER_OFFSET, 16'h0FFF);
        check_register(REGISTER_GAIN, 16'h0FFF);
        check_register(REGISTER_RECIP, 16'hFFFF);
        check_register(REGISTER_BUDGET, 16'h07FF);
        check_register(REGISTER_CAP, 16'h00FF);
        check_register(REGISTER_CONTROL, 16'h0003);
        for (int t = 0; t < 33; t++) begin
            spi_write(REGISTER_TABLE + 7'(t), 16'(16'h0F00 ^ (t * 16'h0123)) & 16'h0FFF);
        end
        for (int t = 0; t < 33; t++) begin
            spi_expect(REGISTER_TABLE + 7'(t), 16'(16'h0F00 ^ (t * 16'h0123)) & 16'h0FFF, "TABLE entry");
        end

        // Read-only and cleared registers
        spi_write(REGISTER_ID, 16'h0000);
        spi_expect(REGISTER_ID, ID_VALUE, "ID after a write");
        spi_write(REGISTER_FRAMES, 16'h1234);
        spi_expect(REGISTER_FRAMES, 16'd0, "FRAMES after a write");
        spi_write(REGISTER_DROPS, 16'hFFFF);
        spi_expect(REGISTER_DROPS, 16'd0, "DROPS after a write");
        spi_write(REGISTER_STATUS, 16'hFFFF);
        spi_expect(REGISTER_STATUS, 16'd0, "STATUS after a write of ones");

        // Unused addresses read 0 and keep nothing
        note("unused addresses");
        unused = '{7'h0B, 7'h0C, 7'h0F, 7'h10, 7'h17, 7'h1F, 7'h41, 7'h42, 7'h50, 7'h60, 7'h7E, 7'h7F};
        foreach (unused[i]) spi_write(unused[i], 16'hFFFF);
        foreach (unused[i]) spi_expect(unused[i], 16'd0, "unused address");
        for (int address = 11; address < 128; address++) begin
            if (address >= 32 && address <= 64) continue;
            spi_expect(7'(address), 16'd0, "unused address");
        end
        spi_expect(REGISTER_LINES, 16'h0000, "LINES after the unused writes");
        spi_expect(REGISTER_TABLE + 7'd32, 16'(16'h0F00 ^ (32 * 16'h0123)) & 16'h0FFF, "TABLE 32 after the unused writes");

        // Transfers cut short do nothing
        note("short transfers");
        spi_write(REGISTER_OFFSET, 16'h0055);
        spi_transfer({1'b0, REGISTER_OFFSET, 8'h00, 16'h0AAA}, 31, value);
        spi_expect(REGISTER_OFFSET, 16'h0055, "OFFSET after a 31-bit write");
        spi_transfer({1'b0, REGISTER_OFFSET, 8'h00, 16'h0AAA}, 8, value);
        spi_expect(REGISTER_OFFSET, 16'h0055, "OFFSET after an 8-bit write");
        spi_transfer({1'b1, REGISTER_ID, 8'h00, 16'h0000}, 20, value);
        spi_expect(REGISTER_ID, ID_VALUE, "ID after a cut read");

        // Sweep a STATUS clear across a framing event
        status_sweep();
        check_counters(16'd0, "after the register tests");
    endtask

    task automatic check_register(input logic [6:0] address, input logic [15:0] mask);
        logic [15:0] patterns [4];
        patterns = '{16'hFFFF, 16'hAAAA, 16'h5555, 16'h0000};
        foreach (patterns[i]) begin
            spi_write(address, patterns[i]);
            spi_expect(address, patterns[i] & mask, "register read back");
        end
    endtask

    // Clear STATUS.framing at a swept distance from the event that sets it
    localparam int STRAY_LEAD = 110;
    int sweep_points = 0;

    task automatic status_trial(input realtime distance, output bit set);
        logic [15:0] value;
        realtime event_time;
        spi_write(REGISTER_STATUS, STATUS_FRAMING);
        spi_expect(REGISTER_STATUS, 16'd0, "STATUS before a sweep point");

        // Start on the grid where both clocks repeat, so that every trial sees the same phases
        @(negedge sensor_clk);
        while (grid_phase($realtime) > SENSOR_PHASE + 0.01 || grid_phase($realtime) < SENSOR_PHASE - 0.01) @(negedge sensor_clk);

        // Place the clearing write's last edge at the event plus the distance
        event_time = $realtime + real'(STRAY_LEAD + 1) * SENSOR_PERIOD + SENSOR_PERIOD / 2.0;
        spi_no_jitter = 1;
        fork
            begin
                sensor_idle(STRAY_LEAD, 1'b0);
                sensor_stray_line();
            end
            begin
                #(event_time + distance - 31.5 * SPI_PERIOD - $realtime);
                spi_write(REGISTER_STATUS, STATUS_FRAMING);
            end
        join
        spi_no_jitter = 0;
        spi_read(REGISTER_STATUS, value);
        set = (value & STATUS_FRAMING) != 0;
        sweep_points++;
    endtask

    task automatic status_sweep();
        bit results [80];
        realtime distances [80];
        int count;
        int change;
        int changes;
        note("STATUS clear swept across a framing event");
        count = 0;

        // Coarse points first, then every nanosecond around the change
        for (int i = 0; i < 21; i++) begin
            distances[count] = -400.0 + 40.0 * real'(i) + 0.5;
            status_trial(distances[count], results[count]);
            count++;
        end
        change = -1;
        for (int i = 1; i < 21; i++) begin
            if (results[i - 1] && !results[i] && change < 0) change = i;
        end
        if (!results[0]) fail("a clear well before the event cleared it, so the event was lost");
        if (results[20]) fail("a clear well after the event did not clear it");
        if (change >= 0) begin
            for (int i = 0; i <= 40; i++) begin
                distances[count] = distances[change - 1] + real'(i) + 0.25;
                status_trial(distances[count], results[count]);
                count++;
            end
        end

        // Expect set for early clears and clear for late ones, with one change
        changes = 0;
        for (int i = 0; i < count; i++) begin
            for (int other = 0; other < count; other++) begin
                if (distances[other] < distances[i] && !results[other] && results[i]) begin
                    changes++;
                    if (changes == 1)
                        fail($sformatf("a clear %0.2f ns after the event kept the bit set, an earlier one at %0.2f ns cleared it",
                                       distances[i], distances[other]));
                end
            end
        end
        for (int i = 21; i < count; i++) begin
            if (i > 21 && results[i - 1] && !results[i])
                note($sformatf("the clear wins from %0.2f ns after the event", distances[i]));
        end
        note($sformatf("%0d sweep points", sweep_points));
    endtask

    // Watchdog
    initial begin
        realtime limit;
        #1;
        limit = 3.0e6;
        if (test_name == "wrap") limit = 5.0e6;
        if (test_name == "no_packet") limit = 8.0e6;
        #(limit);
        fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, limit / 1000.0));
        finish_run();
    end

    // Sequence
    initial begin
        int seed;
        if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
        if ($value$plusargs("seed=%d", seed)) random_state = random_state ^ seed;
        note($sformatf("test %s, core clock %0.3f ns", test_name, core_period));
        flush_output();
        load_case();

        // Reset the chip from whatever state it woke in
        #(20.0);
        chip_reset();

        case (test_name)
            "workload": run_workload();
            "noise": run_noise();
            "heights": run_heights();
            "drops": run_drops();
            "framing": run_framing();
            "reset_chip": run_reset_chip();
            "reset_soft": run_reset_soft();
            "spi": run_spi();
            "wrap": run_wrap();
            "no_packet": run_no_packet();
            "held_frames": run_held_frames();
            "cut_first": run_cut_first();
            default: fail({"unknown test ", test_name});
        endcase
        finish_run();
    end

endmodule
