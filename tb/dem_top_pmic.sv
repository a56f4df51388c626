`timescale 1ns / 1ps

// Board PMIC for VDD_DEM, as slow to rise and fall as a real regulator
module dem_top_pmic (
    input  logic enable,
    input  logic fault,
    input  int   rise_ns,
    input  int   fall_ns,
    output logic good
);

    int change = 0;

    initial good = 1'b0;

    // A fault pulls good low at once, as a brown-out warning would. Every change of enable
    // restarts the ramp, so a short enable pulse never raises good.
    always @(enable or fault) begin
        change = change + 1;
        if (fault === 1'b1) begin
            good = 1'b0;
        end else if (enable === 1'b1) begin
            ramp(change, 1'b1, rise_ns);
        end else begin
            ramp(change, 1'b0, fall_ns);
        end
    end

    task automatic ramp(input int id, input logic level, input int delay_ns);
        fork
            begin
                #(delay_ns);
                if (id == change) begin
                    good = level;
                end
            end
        join_none
    endtask

endmodule
