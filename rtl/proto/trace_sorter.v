module trace_sorter #(
    parameter integer WIDTH    = 104,
    parameter integer KEY_BITS = 12
) (
    input  wire                clk,
    input  wire                rst,

    input  wire                in_valid,
    input  wire                in_late,
    input  wire [KEY_BITS-1:0] in_key,
    input  wire [WIDTH-1:0]    in_data,

    // low bits of the index of the next sample and of the newest index that has waited its hold,
    // and a flush of every entry but the late ones of the next sample
    input  wire [KEY_BITS-1:0] now,
    input  wire [KEY_BITS-1:0] held_key,
    input  wire                flush,

    input  wire                out_ready,
    output reg                 out_valid,
    output reg  [WIDTH-1:0]    out_data,
    output wire                empty,
    output wire                flushed,
    output reg                 lost
);

    localparam integer DEPTH = 16;
    localparam integer SORT_BITS = KEY_BITS + 1;

    // An entry sorts by its index and then by its late bit, so the late entries of an index follow
    // the others whatever their arrival. Sort keys compare modulo 2^SORT_BITS, so every entry must
    // lie within half that range of the others, which the hold and the stall flush ensure. The
    // compare is written as a borrow tree to keep it off a carry chain, which would take thirteen
    // cells in series.
    function at_or_after(input [SORT_BITS-1:0] a, input [SORT_BITS-1:0] b);
        reg [15:0] borrow;
        reg [15:0] equal;
        integer bit_index, span;
        begin
            borrow = 16'd0;
            equal = 16'hFFFF;
            for (bit_index = 0; bit_index < SORT_BITS - 1; bit_index = bit_index + 1) begin
                borrow[bit_index] = !a[bit_index] && b[bit_index];
                equal[bit_index] = a[bit_index] == b[bit_index];
            end
            for (span = 1; span < 16; span = span * 2)
                for (bit_index = 0; bit_index < 16; bit_index = bit_index + 2 * span) begin
                    borrow[bit_index] = borrow[bit_index + span] || (equal[bit_index + span] && borrow[bit_index]);
                    equal[bit_index] = equal[bit_index + span] && equal[bit_index];
                end
            at_or_after = !(a[SORT_BITS-1] ^ b[SORT_BITS-1] ^ borrow[0]);
        end
    endfunction

    // The entry waits here for one clock, so the insertion compare starts at a register. It is
    // counted as held, so empty covers it.
    reg                 entry_valid;
    reg [SORT_BITS-1:0] entry_key;
    reg [WIDTH-1:0]     entry_data;

    always @(posedge clk or posedge rst)
        if (rst)
            entry_valid <= 1'b0;
        else
            entry_valid <= in_valid;

    always @(posedge clk) begin
        entry_key <= {in_key, in_late};
        entry_data <= in_data;
    end

    // Entries are kept in key order, each naming the slot that holds its record. filled[k] is
    // set while entry k is held.
    reg [SORT_BITS-1:0] key  [0:DEPTH-1];
    reg [3:0]           slot [0:DEPTH-1];
    reg [DEPTH-1:0]     filled;
    reg [DEPTH-1:0]     used;
    reg [WIDTH-1:0]     payload [0:DEPTH-1];

    assign empty = !filled[0] && !entry_valid;

    // lowest free slot
    reg [3:0] free_slot;
    integer k;

    always @(*) begin
        free_slot = 4'd0;
        for (k = DEPTH - 1; k >= 0; k = k - 1)
            if (!used[k])
                free_slot = k[3:0];
    end

    // entries at or below the new key, a prefix of the list
    reg [DEPTH:0] at_or_below;

    always @(*) begin
        at_or_below[DEPTH] = 1'b0;
        for (k = 0; k < DEPTH; k = k + 1)
            at_or_below[k] = filled[k] && at_or_after(entry_key, key[k]);
    end

    // Head release. A flush keeps the late entries of the next sample, so an arming that comes
    // before that sample still goes ahead of them.
    wire [SORT_BITS-1:0] now_last  = {now, 1'b1};
    wire [SORT_BITS-1:0] held_last = {held_key, 1'b1};

    wire old_enough = at_or_after(now_last, key[0]) && at_or_after(held_last, key[0]);
    wire head_kept  = key[0] == now_last;
    wire crowded    = filled[14];
    wire leaving    = filled[0] && (old_enough || (flush && !head_kept) || crowded) && (out_ready || crowded);

    assign flushed = !entry_valid && (!filled[0] || head_kept);

    integer i;

    always @(posedge clk or posedge rst)
        if (rst) begin
            filled <= {DEPTH{1'b0}};
            used <= {DEPTH{1'b0}};
            out_valid <= 1'b0;
            lost <= 1'b0;
            for (i = 0; i < DEPTH; i = i + 1) begin
                key[i] <= {SORT_BITS{1'b0}};
                slot[i] <= 4'd0;
            end
        end else begin
            out_valid <= leaving && out_ready;
            lost <= leaving && !out_ready;

            // insert in order, after equal keys, shifting left by one when the head leaves
            for (i = 0; i < DEPTH; i = i + 1) begin
                if (leaving) begin
                    if (entry_valid && (i == 0 || at_or_below[i]) && !at_or_below[i + 1]) begin
                        key[i] <= entry_key;
                        slot[i] <= free_slot;
                    end else if (at_or_below[i + 1] || !entry_valid) begin
                        if (i < DEPTH - 1) begin
                            key[i] <= key[(i + 1) % DEPTH];
                            slot[i] <= slot[(i + 1) % DEPTH];
                        end
                    end
                end else if (entry_valid && !at_or_below[i]) begin
                    if (i == 0 || at_or_below[(i + DEPTH - 1) % DEPTH]) begin
                        key[i] <= entry_key;
                        slot[i] <= free_slot;
                    end else begin
                        key[i] <= key[(i + DEPTH - 1) % DEPTH];
                        slot[i] <= slot[(i + DEPTH - 1) % DEPTH];
                    end
                end
            end

            if (entry_valid && !leaving)
                filled <= {filled[DEPTH-2:0], 1'b1};
            else if (leaving && !entry_valid)
                filled <= {1'b0, filled[DEPTH-1:1]};

            used <= (used | ({{(DEPTH - 1){1'b0}}, entry_valid} << free_slot))
                    & ~({{(DEPTH - 1){1'b0}}, leaving} << slot[0]);
        end

    always @(posedge clk) begin
        if (entry_valid)
            payload[free_slot] <= entry_data;
        if (leaving)
            out_data <= payload[slot[0]];
    end

endmodule
