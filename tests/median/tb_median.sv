// Median unit bench

`timescale 1ps/1ps

module tb;

    parameter int WINDOW = 32;
    parameter int FRAMES = 128;

    localparam longint PERIOD = 6516;
    localparam int MACROS = WINDOW / 8;
    localparam int RANK = WINDOW / 2 - 1;
    localparam int TOP = 32767;

    // Hold every reset for 16 cycles (104 ns), the shortest whole number of
    // cycles above the 100 ns minimum
    localparam int RESET_CYCLES = 16;

    // Run frames start at cycle 512, and the first reset ends in cycle 501,
    // the first that reads the slot of the first of them
    localparam longint FIRST_FRAME = 2;
    localparam longint LAST_CYCLE = (FIRST_FRAME + FRAMES) * 256 + 8;
    localparam longint NEVER = 64'h7fff_ffff_ffff_ffff;

    logic clk = 1'b0;

    always #(PERIOD / 2) clk = ~clk;

    logic         rst_n = 1'b1;
    logic [7:0]   frame_cycle = 8'd0;
    logic [119:0] window_group = '0;
    logic [4:0]   next_slot = 5'd0;
    logic [14:0]  power = 15'd0;
    wire  [14:0]  median;
    wire  [14:0]  median_power;

    fde_median #(
        .WINDOW (WINDOW)
    ) u_median (
        .clk          (clk),
        .scan_en      (1'b0),
        .frame_cycle  (frame_cycle),
        .window_group (window_group),
        .next_slot    (next_slot),
        .power        (power),
        .median       (median),
        .median_power (median_power)
    );

    // Kinds of window
    localparam int RANDOM = 0;
    localparam int TIES = 1;
    localparam int EQUAL = 2;
    localparam int EXTREMES = 3;
    localparam int PLACED = 4;
    localparam int DECOY = 5;
    localparam int ORDERED = 6;
    localparam int KINDS = 7;

    string kind_names [0:KINDS - 1] = '{"random", "ties", "all equal", "extremes", "placed power",
                                        "extreme in the slot", "ordered lanes"};

    // Orders of the lanes for ordered windows
    localparam int ORDERS = 9;

    string order_names [0:ORDERS - 1] = '{"by lane", "by lane reversed", "by group", "by group reversed",
                                          "by pair of groups", "by pair of groups reversed", "by half",
                                          "by macro", "by macro reversed"};

    // Subbands in flight, kept by subband number modulo 8
    logic [14:0] lanes [0:7][0:31];
    logic [14:0] powers [0:7];
    logic [14:0] expected [0:7];
    int          slots [0:7];
    int          kinds [0:7];
    int          orders [0:7];

    int     current_slot = 0;
    int     slot_sequence = 0;
    longint placed_count = 0;

    function automatic int draw(int low, int high);
        return $urandom_range(high, low);
    endfunction

    function automatic int extreme();
        return $urandom_range(1) ? TOP : 0;
    endfunction

    // Return the sort key of a lane under one order
    function automatic int order_key(int order, int lane);
        int macro;
        int word;
        macro = lane / 8;
        word = (lane / 2) % 4;
        case (order)
            0: return lane;
            1: return 31 - lane;
            2: return word;
            3: return 3 - word;
            4: return word / 2;
            5: return 1 - word / 2;
            6: return lane % 2;
            7: return macro;
            default: return 3 - macro;
        endcase
    endfunction

    function automatic logic [14:0] reference_median(int entry);
        int values [$];
        for (int lane = 0; lane < WINDOW; lane++)
            values.push_back(lane == slots[entry] ? powers[entry] : lanes[entry][lane]);
        values.sort();
        return values[RANK];
    endfunction

    // Put the values in random order into every lane but the slot
    task automatic scatter(int entry, int others [$]);
        int next = 0;
        others.shuffle();
        for (int lane = 0; lane < WINDOW; lane++) begin
            if (lane != slots[entry]) begin
                lanes[entry][lane] = others[next];
                next++;
            end
        end
    endtask

    // Build the window of one subband
    task automatic new_subband(longint number);
        int entry;
        int kind;
        int choice;
        int value;
        int zeros;
        int target;
        bit tie;
        int gap;
        int pool [$];
        int others [$];
        int sorted [$];
        int keys [0:31];
        int rank;

        entry = number % 8;
        orders[entry] = 0;
        slots[entry] = current_slot;
        choice = draw(0, 99);
        if (choice < 20)
            kind = RANDOM;
        else if (choice < 35)
            kind = TIES;
        else if (choice < 45)
            kind = EQUAL;
        else if (choice < 60)
            kind = EXTREMES;
        else if (choice < 80)
            kind = PLACED;
        else if (choice < 90)
            kind = DECOY;
        else
            kind = ORDERED;
        kinds[entry] = kind;

        case (kind)
            RANDOM: begin
                for (int lane = 0; lane < WINDOW; lane++)
                    lanes[entry][lane] = draw(0, TOP);
                powers[entry] = draw(0, TOP);
            end

            TIES: begin
                repeat (draw(2, 4))
                    pool.push_back(draw(0, 3) == 0 ? extreme() : draw(0, TOP));
                for (int lane = 0; lane < WINDOW; lane++)
                    lanes[entry][lane] = pool[draw(0, pool.size() - 1)];
                powers[entry] = draw(0, 3) == 0 ? draw(0, TOP) : pool[draw(0, pool.size() - 1)];
            end

            EQUAL: begin
                case (draw(0, 3))
                    0: value = 0;
                    1: value = TOP;
                    default: value = draw(0, TOP);
                endcase
                for (int lane = 0; lane < WINDOW; lane++)
                    lanes[entry][lane] = value;
                powers[entry] = draw(0, 1) ? value : draw(0, TOP);
            end

            EXTREMES: begin
                case (draw(0, 5))
                    0: zeros = 0;
                    1: zeros = WINDOW;
                    2: zeros = RANK;
                    3: zeros = RANK + 1;
                    4: zeros = RANK + 2;
                    default: zeros = draw(0, WINDOW);
                endcase
                for (int lane = 0; lane < WINDOW; lane++)
                    others.push_back(lane < zeros ? 0 : TOP);
                others.shuffle();
                for (int lane = 0; lane < WINDOW; lane++)
                    lanes[entry][lane] = others[lane];
                powers[entry] = draw(0, 9) == 0 ? draw(0, TOP) : extreme();
            end

            PLACED: begin
                // Step through every rank of the new power, first strictly
                // between the stored values, then equal to one of them
                target = placed_count % WINDOW;
                tie = (placed_count / WINDOW) % 2;
                placed_count++;
                gap = 32000 / WINDOW - 2;
                sorted.push_back(draw(1, gap));
                for (int index = 1; index < WINDOW - 1; index++)
                    sorted.push_back(sorted[index - 1] + draw(2, gap));
                if (tie)
                    value = sorted[target % (WINDOW - 1)];
                else if (target == 0)
                    value = draw(0, 1) ? 0 : draw(0, sorted[0] - 1);
                else if (target == WINDOW - 1)
                    value = draw(0, 1) ? TOP : draw(sorted[WINDOW - 2] + 1, TOP);
                else
                    value = draw(sorted[target - 1] + 1, sorted[target] - 1);
                powers[entry] = value;
                lanes[entry][slots[entry]] = draw(0, TOP);
                scatter(entry, sorted);
            end

            DECOY: begin
                // Put an extreme in the replaced lane, so that a unit that
                // keeps it or replaces another lane moves the median
                for (int index = 0; index < WINDOW - 1; index++)
                    others.push_back(draw(1, TOP - 1));
                value = extreme();
                lanes[entry][slots[entry]] = value;
                powers[entry] = draw(0, 1) ? TOP - value : draw(0, TOP);
                scatter(entry, others);
            end

            ORDERED: begin
                // Sort the values by a property of their lane, so that whole
                // groups, pairs of groups or macros arrive below the rest
                orders[entry] = draw(0, ORDERS - 1);
                for (int lane = 0; lane < WINDOW; lane++) begin
                    sorted.push_back(draw(0, TOP));
                    keys[lane] = (order_key(orders[entry], lane) * 64 + draw(0, 63)) * 32 + lane;
                end
                sorted.sort();
                for (int lane = 0; lane < WINDOW; lane++) begin
                    rank = 0;
                    for (int other = 0; other < WINDOW; other++)
                        rank += keys[other] < keys[lane];
                    lanes[entry][lane] = sorted[rank];
                end
                if (draw(0, 1)) begin
                    powers[entry] = draw(0, TOP);
                end else begin
                    value = sorted[draw(RANK - 1, RANK + 1)] + draw(0, 2) - 1;
                    powers[entry] = value < 0 ? 0 : value > TOP ? TOP : value;
                end
            end
        endcase

        expected[entry] = reference_median(entry);
    endtask

    // Choose the slot of the next frame. The first frame after a reset takes
    // a slot other than 0 and other than the last one, so that a unit that
    // misses the sample in the first cycle after the reset is seen.
    task automatic new_frame(longint frame, bit after_reset);
        int last_slot;
        last_slot = current_slot;
        if (after_reset) begin
            do
                current_slot = draw(1, WINDOW - 1);
            while (current_slot == last_slot);
        end else if (frame % 4 == 3) begin
            current_slot = draw(0, WINDOW - 1);
        end else begin
            current_slot = slot_sequence % WINDOW;
            slot_sequence++;
        end
    endtask

    // Return one group of a stored window, with junk in the unused macros
    function automatic logic [119:0] group_bits(longint number, int word);
        logic [119:0] bits;
        int entry;
        entry = number % 8;
        for (int macro = 0; macro < 4; macro++) begin
            for (int half = 0; half < 2; half++) begin
                if (macro < MACROS)
                    bits[(2 * macro + half) * 15 +: 15] = lanes[entry][8 * macro + 2 * word + half];
                else
                    bits[(2 * macro + half) * 15 +: 15] = $urandom();
            end
        end
        return bits;
    endfunction

    // Coverage of the checked subbands
    int     below_hits [0:31];
    int     equal_hits [0:31];
    int     slot_hits [0:31];
    int     kind_hits [0:KINDS - 1];
    int     order_hits [0:ORDERS - 1];
    int     all_zero_hits = 0;
    int     all_top_hits = 0;
    int     mixed_extreme_hits = 0;
    longint checked = 0;
    int     errors = 0;

    task automatic count_coverage(int entry);
        int less = 0;
        int same = 0;
        int zeros = 0;
        int tops = 0;
        int value;
        for (int lane = 0; lane < WINDOW; lane++) begin
            value = lane == slots[entry] ? powers[entry] : lanes[entry][lane];
            zeros += value == 0;
            tops += value == TOP;
            if (lane != slots[entry]) begin
                less += lanes[entry][lane] < powers[entry];
                same += lanes[entry][lane] == powers[entry];
            end
        end
        if (same == 0)
            below_hits[less]++;
        else
            equal_hits[less]++;
        slot_hits[slots[entry]]++;
        kind_hits[kinds[entry]]++;
        if (kinds[entry] == ORDERED)
            order_hits[orders[entry]]++;
        all_zero_hits += zeros == WINDOW;
        all_top_hits += tops == WINDOW;
        mixed_extreme_hits += zeros > 0 && tops > 0 && zeros + tops == WINDOW;
    endtask

    task automatic show_window(int entry);
        string text;
        text = "";
        for (int lane = 0; lane < WINDOW; lane++)
            text = {text, $sformatf(" %0d", lanes[entry][lane])};
        $display("FAIL   stored lanes 0 to %0d:%s", WINDOW - 1, text);
    endtask

    // Compare the result of one subband with the plain sort
    task automatic check_subband(longint number);
        int entry;
        entry = number % 8;
        checked++;
        count_coverage(entry);
        if (median !== expected[entry] || median_power !== powers[entry]) begin
            errors++;
            if (errors <= 10) begin
                $display("FAIL subband %0d of frame %0d (%s, slot %0d, power %0d): median %0d, expected %0d, median_power %0d, expected %0d",
                         number % 64, number / 64 - FIRST_FRAME, kind_names[kinds[entry]], slots[entry],
                         powers[entry], median, expected[entry], median_power, powers[entry]);
                if (errors <= 3)
                    show_window(entry);
            end
        end
    endtask

    // Reset from the start, at a random cycle in mid-traffic, and once more
    // with the release in a cycle that samples a slot
    longint start_cycle;
    longint middle_assert;
    longint late_release;
    longint valid_from_frame;
    longint cycle;
    longint number;

    function automatic bit in_reset(longint at);
        if (at < FIRST_FRAME * 256 - 11)
            return 1'b1;
        if (at >= middle_assert && at < middle_assert + RESET_CYCLES)
            return 1'b1;
        if (at >= late_release - RESET_CYCLES && at < late_release)
            return 1'b1;
        return 1'b0;
    endfunction

    task automatic report_resets();
        $display("median: resets released at cycles %0d, %0d and %0d, each held %0d cycles",
                 FIRST_FRAME * 256 - 11, middle_assert + RESET_CYCLES, late_release, RESET_CYCLES);
    endtask

    initial begin
        foreach (below_hits[index]) begin
            below_hits[index] = 0;
            equal_hits[index] = 0;
            slot_hits[index] = 0;
        end
        foreach (kind_hits[index])
            kind_hits[index] = 0;
        foreach (order_hits[index])
            order_hits[index] = 0;

        start_cycle = 256 + draw(0, 255 - RESET_CYCLES - 11);
        middle_assert = (FIRST_FRAME + FRAMES / 3) * 256 + draw(0, 255);
        late_release = (FIRST_FRAME + 2 * FRAMES / 3) * 256 - 11;
        valid_from_frame = NEVER;
        $display("median: window %0d, %0d frames of 64 subbands from cycle %0d", WINDOW, FRAMES, start_cycle);
        report_resets();

        rst_n = 1'b0;
        current_slot = draw(0, WINDOW - 1);
        for (number = start_cycle / 4 - 4; number <= start_cycle / 4 + 4; number++)
            new_subband(number);

        for (cycle = start_cycle; cycle <= LAST_CYCLE; cycle++) begin
            @(negedge clk);

            // Apply and release the resets
            if (in_reset(cycle)) begin
                rst_n = 1'b0;
                valid_from_frame = NEVER;
            end else if (!rst_n) begin
                rst_n = 1'b1;
                valid_from_frame = (cycle + 11 + 255) / 256;
            end

            // Read the result of the subband whose t + 9 is this cycle, from
            // the first frame whose slot is sampled after a reset
            if (cycle % 4 == 1) begin
                number = (cycle - 9) / 4;
                if (rst_n && number / 64 >= valid_from_frame)
                    check_subband(number);
            end

            // Choose a slot in cycle 245 and build each subband at its first group
            // Word w of subband n arrives in cycle 4n + w - 10, and its
            // median is read in cycle 4n + 9. The slot is held from cycle 245
            // to 252 and is random in every other cycle.
            if (cycle % 256 == 245)
                new_frame((cycle + 11) / 256 - FIRST_FRAME, (cycle + 11) / 256 == valid_from_frame);
            if (cycle % 4 == 2)
                new_subband((cycle + 10) / 4);

            frame_cycle = cycle[7:0];
            window_group = group_bits((cycle + 10) / 4, (cycle + 10) % 4);
            next_slot = (cycle % 256 >= 245 && cycle % 256 <= 252) ? current_slot[4:0] : 5'($urandom());
            power = cycle % 4 == 0 ? powers[(cycle / 4 - 1) % 8] : 15'($urandom());

            if (cycle % (16 * 256) == 0 && cycle > start_cycle)
                $display("median: cycle %0d, %0d subbands checked, %0d mismatches", cycle, checked, errors);
        end

        @(negedge clk);
        $display("median: %0d subbands checked, %0d mismatches", checked, errors);
        foreach (kind_hits[kind])
            $display("median: %0d subbands of kind %s", kind_hits[kind], kind_names[kind]);
        foreach (order_hits[order])
            $display("median: %0d ordered windows %s", order_hits[order], order_names[order]);
        $display("median: windows of only 0 %0d, only %0d %0d, of both extremes %0d",
                 all_zero_hits, TOP, all_top_hits, mixed_extreme_hits);
        $display("median: power below all %0d, above all %0d", below_hits[0], below_hits[WINDOW - 1]);

        // Require every rank, slot and kind
        for (int rank = 0; rank < WINDOW; rank++) begin
            if (below_hits[rank] == 0) begin
                errors++;
                $display("FAIL no checked subband had the power strictly at rank %0d", rank);
            end
            if (rank < WINDOW - 1 && equal_hits[rank] == 0) begin
                errors++;
                $display("FAIL no checked subband had the power equal to the stored value of rank %0d", rank);
            end
            if (slot_hits[rank] == 0) begin
                errors++;
                $display("FAIL no checked subband had slot %0d", rank);
            end
        end
        foreach (kind_hits[kind]) begin
            if (kind_hits[kind] == 0) begin
                errors++;
                $display("FAIL no checked subband of kind %s", kind_names[kind]);
            end
        end
        foreach (order_hits[order]) begin
            if (order_hits[order] == 0) begin
                errors++;
                $display("FAIL no checked window ordered %s", order_names[order]);
            end
        end
        if (all_zero_hits == 0 || all_top_hits == 0 || mixed_extreme_hits == 0) begin
            errors++;
            $display("FAIL windows of only one extreme or of both were not all checked");
        end
        if (checked < (FRAMES - 5) * 64) begin
            errors++;
            $display("FAIL only %0d subbands checked, at least %0d expected", checked, (FRAMES - 5) * 64);
        end

        if (errors == 0) begin
            $display("PASS tb_median");
            $finish;
        end else begin
            $fatal(1, "FAIL tb_median: %0d errors", errors);
        end
    end

endmodule
