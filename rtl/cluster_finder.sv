// Cluster finder. At the load every run of hit strips is marked by its first and its last
// strip, and each cycle the lowest first and the lowest last mark are taken out together, so
// k clusters take k cycles (an empty trigger takes one, for its empty word). The second stage
// codes the pair of marks and adds pile-up, halo and the neighbours' edge flags.
module cluster_finder (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        load,
    input  logic [31:0] hit,
    input  logic [31:0] above,
    input  logic [31:0] pileup,
    input  logic [1:0]  west,
    input  logic [1:0]  east,
    output logic        word_valid,
    output logic [16:0] word
);

    // Every bit at or above the lowest set bit
    function automatic logic [31:0] prefix_or(input logic [31:0] bits);
        prefix_or = bits;
        for (int shift = 1; shift < 32; shift = shift * 2) begin
            prefix_or = prefix_or | (prefix_or << shift);
        end
    endfunction

    function automatic logic [4:0] encode(input logic [31:0] onehot);
        encode = '0;
        for (int k = 0; k < 32; k++) begin
            if (onehot[k]) begin
                encode = encode | 5'(k);
            end
        end
    endfunction

    // Run search
    logic        fresh;
    logic [31:0] starts;
    logic [31:0] ends;
    logic [31:0] later_starts;
    logic [31:0] later_ends;
    logic        any_left;
    logic        searching;

    assign later_starts = starts & prefix_or(starts << 1);
    assign later_ends = ends & prefix_or(ends << 1);
    assign any_left = starts != 32'd0;
    assign searching = fresh || any_left;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fresh <= 1'b0;
            starts <= '0;
            ends <= '0;
        end else if (load) begin
            fresh <= 1'b1;
            starts <= hit & ~(hit << 1);
            ends <= hit & ~(hit >> 1);
            assert (later_starts == 32'd0) else $error("cluster_finder: trigger loaded before the last one was coded");
        end else begin
            fresh <= 1'b0;
            starts <= later_starts;
            ends <= later_ends;
        end
    end

    // Stage 1: first and last strip of the run, one-hot
    logic        found_valid;
    logic        found_empty;
    logic [31:0] found_first;
    logic [31:0] found_last;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            found_valid <= 1'b0;
            found_empty <= 1'b0;
            found_first <= '0;
            found_last <= '0;
        end else begin
            found_valid <= searching;
            found_empty <= !any_left;
            found_first <= starts & ~later_starts;
            found_last <= ends & ~later_ends;
        end
    end

    // Pile-up matters only on hit strips and halo only on the others, so one flag per strip
    // carries both. A second copy stays with the coding stage, which finishes a trigger one
    // cycle after the search has taken the next one.
    logic        coding_load;
    logic [31:0] trigger_flags;
    logic [31:0] coding_flags;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            coding_load <= 1'b0;
            trigger_flags <= '0;
            coding_flags <= '0;
        end else begin
            coding_load <= load;
            if (load) begin
                trigger_flags <= (hit & pileup) | (~hit & above);
            end
            if (coding_load) begin
                coding_flags <= trigger_flags;
            end
        end
    end

    // Stage 2: coding. A trigger's words are back to back, so a word is the last one when no
    // word follows it or the next word opens a new trigger.
    logic [31:0] run;
    logic        last_word;
    logic        run_pileup;
    logic        open_west;
    logic        open_east;
    logic        halo_west;
    logic        halo_east;

    assign run = prefix_or(found_first) & ~prefix_or(found_last << 1);
    assign last_word = !searching || fresh;
    assign run_pileup = |(run & coding_flags);
    assign open_west = found_first[0] & west[0];
    assign open_east = found_last[31] & east[0];
    assign halo_west = found_first[0] ? west[1] & ~west[0] : |(coding_flags & (found_first >> 1));
    assign halo_east = found_last[31] ? east[1] & ~east[0] : |(coding_flags & (found_last << 1));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_valid <= 1'b0;
            word <= '0;
        end else begin
            word_valid <= found_valid;
            word <= {last_word, found_empty, encode(found_first), encode(found_last), run_pileup,
                     open_west, open_east, halo_west, halo_east};
        end
    end

endmodule
