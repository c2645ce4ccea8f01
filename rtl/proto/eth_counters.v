module eth_counters #(
    parameter integer WIDTH = 32
) (
    input  wire        sys_clk,
    input  wire        sys_rst,

    input  wire        count_frame,
    input  wire        count_sent,
    input  wire        count_dropped,
    input  wire        count_refused,
    input  wire        outcome_valid,
    input  wire [2:0]  outcome,

    output reg  [WIDTH-1:0] frames,
    output reg  [WIDTH-1:0] sent,
    output reg  [WIDTH-1:0] dropped,
    output reg  [WIDTH-1:0] refused,
    input  wire [2:0]       read_word,
    output reg  [WIDTH-1:0] outcome_count
);

    // The carry out of each increment is the saturation test, so no all-ones compare is
    // needed.
    localparam [WIDTH:0] ONE = 1;

    wire [WIDTH:0] frames_next  = {1'b0, frames} + ONE;
    wire [WIDTH:0] sent_next    = {1'b0, sent} + ONE;
    wire [WIDTH:0] dropped_next = {1'b0, dropped} + ONE;
    wire [WIDTH:0] refused_next = {1'b0, refused} + ONE;

    always @(posedge sys_clk or posedge sys_rst)
        if (sys_rst) begin
            frames <= {WIDTH{1'b0}};
            sent <= {WIDTH{1'b0}};
            dropped <= {WIDTH{1'b0}};
            refused <= {WIDTH{1'b0}};
        end else begin
            if (count_frame && !frames_next[WIDTH])
                frames <= frames_next[WIDTH-1:0];
            if (count_sent && !sent_next[WIDTH])
                sent <= sent_next[WIDTH-1:0];
            if (count_dropped && !dropped_next[WIDTH])
                dropped <= dropped_next[WIDTH-1:0];
            if (count_refused && !refused_next[WIDTH])
                refused <= refused_next[WIDTH-1:0];
        end

    // The frame outcomes come one at a time, so they share one incrementer and live in
    // LUT RAM, with a second copy for the register reads. A slot not written since sys_rst
    // reads as zero, which clears them all without a write.
    (* ram_style = "distributed" *) reg [WIDTH-1:0] outcome_counts [0:7];
    (* ram_style = "distributed" *) reg [WIDTH-1:0] outcome_copy [0:7];
    reg [7:0] outcome_stored;
    reg [7:0] copy_stored;

    // An outcome is read in one cycle and incremented and written in the next. When the
    // outcome before it has the same slot, it takes that sum instead of the memory, and a
    // slot written in the cycle of the decision counts as stored.
    reg        read_valid;
    reg [2:0]  read_slot;
    reg        read_forward;
    reg        read_fresh;
    reg        add_valid;
    reg [2:0]  add_slot;
    reg [WIDTH-1:0] add_value;
    wire [WIDTH:0] add_next = {1'b0, add_value} + ONE;
    wire [WIDTH-1:0] add_result = add_next[WIDTH-1:0] | {WIDTH{add_next[WIDTH]}};

    always @(posedge sys_clk or posedge sys_rst)
        if (sys_rst) begin
            read_valid <= 1'b0;
            add_valid <= 1'b0;
            outcome_stored <= 8'd0;
            copy_stored <= 8'd0;
        end else begin
            read_valid <= outcome_valid;
            add_valid <= read_valid;
            if (add_valid) begin
                outcome_stored[add_slot] <= 1'b1;
                copy_stored[add_slot + 3'd2] <= 1'b1;
            end
        end

    always @(posedge sys_clk) begin
        read_slot <= outcome;
        read_forward <= read_valid && read_slot == outcome;
        read_fresh <= !(outcome_stored[outcome] || (add_valid && add_slot == outcome));
        add_slot <= read_slot;
        add_value <= read_forward ? add_result : read_fresh ? {WIDTH{1'b0}} : outcome_counts[read_slot];
        if (add_valid) begin
            outcome_counts[add_slot] <= add_result;
            outcome_copy[add_slot + 3'd2] <= add_result;
        end
    end

    // The read copy is kept at the register word's low bits (slot + 2), so the request's
    // address reads it without an adder, and its output is registered to start the answer
    // mux from a flip-flop.
    always @(posedge sys_clk)
        outcome_count <= copy_stored[read_word] ? outcome_copy[read_word] : {WIDTH{1'b0}};

endmodule
