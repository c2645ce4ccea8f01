module eq_acquire (
    input  wire         clk,
    input  wire         rst,
    input  wire         ce,
    input  wire         phase,

    // fields of the update period, valid from phase 1 of that period
    input  wire [4:0]   mu,
    input  wire [4:0]   mu_track,
    input  wire         track,
    input  wire         stage_count,
    input  wire [4:0]   first_step,
    input  wire         first_runs,
    input  wire [11:0]  stage_length,

    // TRACK starts at the end of the period before
    input  wire         start,

    output wire [4:0]   step_mu,
    output reg  [4:0]   step,
    output reg          running
);

    // symbols counted since the start, including the one of this period
    reg  [17:0] symbols;
    reg         stage_done;

    wire        step_below = step < mu_track;
    wire        counting = running & step_below & stage_count;
    wire [17:0] symbols_next = symbols + 18'd1;

    // stage_length is read live, so a lower value written during the stage
    // ends it at the next counted symbol
    wire        length_reached = symbols_next[17:6] >= stage_length;

    assign step_mu = track & running & step_below ? step : mu;

    // A write of mu_track at or below the step ends the stage in any mode.
    // The end is decided in phase 1 and taken at the end of the next phase 0,
    // because the second update of the period still takes the old step there.
    always @(posedge clk or posedge rst)
        if (rst) begin
            step <= 5'd0;
            running <= 1'b0;
            stage_done <= 1'b0;
        end else if (ce) begin
            if (phase) begin
                if (~step_below)
                    running <= 1'b0;
                stage_done <= counting & length_reached;
            end else begin
                stage_done <= 1'b0;
                if (start) begin
                    step <= first_step;
                    running <= first_runs;
                end else if (stage_done) begin
                    step <= mu_track;
                    running <= 1'b0;
                end
            end
        end

    // the count is loaded at every start before it is read, so it takes no reset
    always @(posedge clk)
        if (ce) begin
            if (phase) begin
                if (counting)
                    symbols <= symbols_next;
            end else if (start) begin
                symbols <= 18'd0;
            end
        end

endmodule
