// Vector merge: gathers the four lane vectors and the index of the set in force into the 136-bit word.
// The merge register sits near the east edge and absorbs the cross-die wire; the port register drives the pins.
module pae_merger (
    input  logic             clk,
    input  logic             rst_n,
    input  logic [3:0][31:0] lane_vector,
    input  logic [7:0]       tset_index,
    output logic             vec_valid,
    output logic [127:0]     vec_state,
    output logic [7:0]       vec_tset
);

    logic         vector_valid;
    logic [7:0]   vector_tset;
    logic         merge_valid;
    logic [127:0] merge_state;
    logic [7:0]   merge_tset;

    // The lane vectors in V were computed with the set in force one cycle earlier, so its index is taken in step.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            vector_valid <= 1'b0;
            vector_tset <= '0;
            merge_valid <= 1'b0;
            merge_state <= '0;
            merge_tset <= '0;
            vec_valid <= 1'b0;
            vec_state <= '0;
            vec_tset <= '0;
        end else begin
            vector_valid <= 1'b1;
            vector_tset <= tset_index;
            merge_valid <= vector_valid;
            merge_state <= lane_vector;
            merge_tset <= vector_tset;
            vec_valid <= merge_valid;
            vec_state <= merge_state;
            vec_tset <= merge_tset;
        end
    end

endmodule
