// Cluster finder. A trigger's flags are loaded at once, and each cycle the lowest remaining
// run of hit strips is cut out of the remaining vector, so k clusters take k cycles (an empty
// trigger takes one, for its empty word). The run is found with two prefix ORs: the first marks
// every strip from the lowest hit on, the second every strip from the first gap after it. The
// second stage codes the run and adds pile-up, halo and the neighbours' edge flags.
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
    logic [31:0] remaining;
    logic [31:0] from_first;
    logic [31:0] from_gap;
    logic [31:0] run;
    logic        any_left;
    logic        searching;

    assign from_first = prefix_or(remaining);
    assign from_gap = prefix_or(from_first & ~remaining);
    assign run = remaining & ~from_gap;
    assign any_left = remaining != 32'd0;
    assign searching = fresh || any_left;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fresh <= 1'b0;
            remaining <= '0;
        end else if (load) begin
            fresh <= 1'b1;
            remaining <= hit;
            assert (!(remaining & from_gap)) else $error("cluster_finder: trigger loaded before the last one was coded");
        end else begin
            fresh <= 1'b0;
            remaining <= remaining & from_gap;
        end
    end

    // Stage 1: the run
    logic        found_valid;
    logic        found_empty;
    logic [31:0] found_run;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            found_valid <= 1'b0;
            found_empty <= 1'b0;
            found_run <= '0;
        end else begin
            found_valid <= searching;
            found_empty <= !any_left;
            found_run <= run;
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
    logic [4:0] first_strip;
    logic [4:0] last_strip;
    logic       last_word;
    logic       run_pileup;
    logic       open_west;
    logic       open_east;
    logic       halo_west;
    logic       halo_east;

    assign first_strip = encode(found_run & ~(found_run << 1));
    assign last_strip = encode(found_run & ~(found_run >> 1));
    assign last_word = !searching || fresh;
    assign run_pileup = |(found_run & coding_flags);
    assign open_west = found_run[0] & west[0];
    assign open_east = found_run[31] & east[0];
    assign halo_west = found_run[0] ? west[1] & ~west[0] : |(coding_flags & (found_run >> 1) & ~found_run);
    assign halo_east = found_run[31] ? east[1] & ~east[0] : |(coding_flags & (found_run << 1) & ~found_run);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_valid <= 1'b0;
            word <= '0;
        end else begin
            word_valid <= found_valid;
            word <= {last_word, found_empty, first_strip, last_strip, run_pileup,
                     open_west, open_east, halo_west, halo_east};
        end
    end

endmodule
