// Every rotation through dem_tiebreak, with one operand bit of a position subtraction changed
module tiebreak_pair_tb;

    timeunit 1ns;
    timeprecision 1ps;

    // Pair and change, as the mutant check names them
    int    first = 3;
    int    second = 10;
    int    side = 0;
    int    line = 55;
    int    operand_bit = 3;
    string change = "stuck1";

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        load = 1'b0;
    logic [15:0] seed = '0;
    wire [104:0] priority_bits;

    dem_tiebreak dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .load          (load),
        .seed          (seed),
        .priority_bits (priority_bits)
    );

    always #5 clk = ~clk;

    function automatic int pair_index(input int i, input int j);
        return i * 15 - (i * (i + 1)) / 2 + (j - i - 1);
    endfunction

    // Only the subtraction on the named line takes the changed operand. The compare that picks
    // the line still reads the rotation as it is, as in the mutated netlist.
    function automatic int position(input int element, input logic [3:0] shift, input bit changed);
        logic [3:0] operand;
        operand = shift;
        if (changed) begin
            case (change)
                "stuck0": operand[operand_bit] = 1'b0;
                "stuck1": operand[operand_bit] = 1'b1;
                default:  operand[operand_bit] = ~shift[operand_bit];
            endcase
        end
        if (element >= int'(shift)) begin
            return element - int'(line == 55 ? operand : shift);
        end
        return element + 15 - int'(line == 57 ? operand : shift);
    endfunction

    initial begin
        int   mismatches;
        int   differences;
        logic expected;
        logic changed;
        logic [3:0] rotation;

        void'($value$plusargs("first=%d", first));
        void'($value$plusargs("second=%d", second));
        void'($value$plusargs("side=%d", side));
        void'($value$plusargs("line=%d", line));
        void'($value$plusargs("bit=%d", operand_bit));
        void'($value$plusargs("change=%s", change));
        if (!(first >= 0 && first < second && second < 15 && side inside {0, 1} && line inside {55, 57}
              && operand_bit >= 0 && operand_bit < 4 && change inside {"stuck0", "stuck1", "invert"})) begin
            $display("ERROR no such change: pair (%0d, %0d), side %0d, line %0d, bit %0d, %s",
                     first, second, side, line, operand_bit, change);
            $display("BENCH FAIL");
            $finish;
        end

        mismatches = 0;
        differences = 0;
        @(negedge clk);
        @(negedge clk);
        rst_n = 1'b1;

        // Held load: the LFSR keeps the seed, so the rotation register keeps its low nibble
        // (15 becomes 0) and the priority bits follow it an edge later.
        for (int value = 0; value < 16; value++) begin
            load = 1'b1;
            seed = {12'h5A3, 4'(value)};
            repeat (3) @(negedge clk);
            rotation = (value == 15) ? 4'd0 : 4'(value);

            for (int i = 0; i < 14; i++) begin
                for (int j = i + 1; j < 15; j++) begin
                    expected = position(i, rotation, 1'b0) < position(j, rotation, 1'b0);
                    if (priority_bits[pair_index(i, j)] !== expected) begin
                        $display("ERROR rotation %0d: bit (%0d, %0d) is %b in the RTL, %b in the bench's copy",
                                 rotation, i, j, priority_bits[pair_index(i, j)], expected);
                        mismatches++;
                    end
                end
            end

            // Seed nibble 15 gives rotation 0 again, so it only adds to the RTL check above.
            if (value == 15) begin
                continue;
            end
            expected = position(first, rotation, 1'b0) < position(second, rotation, 1'b0);
            changed = position(first, rotation, side == 0) < position(second, rotation, side == 1);
            if (changed !== expected) begin
                $display("rotation %0d: the change turns bit (%0d, %0d) from %b to %b",
                         rotation, first, second, expected, changed);
                differences++;
            end
        end

        $display("pair (%0d, %0d), element %0d, line %0d, operand bit %0d %s: %0d of 15 rotations differ",
                 first, second, side == 0 ? first : second, line, operand_bit, change, differences);
        if (mismatches != 0 || differences != 0) begin
            $display("BENCH FAIL");
        end else begin
            $display("BENCH PASS");
        end
        $finish;
    end

endmodule
