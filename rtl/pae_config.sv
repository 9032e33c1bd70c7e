// Per-lane protocol, ratio and wait limit, written when a CONFIG descriptor executes, and the ordering rules.
module pae_config (
    input  logic             clk,
    input  logic             rst_n,

    // CONFIG descriptors from the expanders
    input  logic [3:0]       config_write,
    input  logic [3:0][31:0] config_word,

    // ordering rules from the ingress
    input  logic             rules_write,
    input  logic [15:0]      rules_word,

    output logic [3:0][1:0]  protocol,
    output logic [3:0][6:0]  ratio,
    output logic [3:0][15:0] wait_limit,
    output logic [15:0]      rules
);

    localparam logic [15:0] CROSS_LANE = 16'h7BDE;

    logic [3:0][6:0] ratio_limited;
    logic            unused_config_bits;

    // Ratio limits
    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            if (config_word[lane][26:20] < 7'd2) begin
                ratio_limited[lane] = 7'd2;
            end else if (config_word[lane][26:20] > 7'd80) begin
                ratio_limited[lane] = 7'd80;
            end else begin
                ratio_limited[lane] = config_word[lane][26:20];
            end
        end
    end

    always_comb begin
        unused_config_bits = 1'b0;
        for (int lane = 0; lane < 4; lane++) begin
            unused_config_bits = unused_config_bits ^ (^{config_word[lane][31:29], config_word[lane][3:0]});
        end
    end

    // Lane configuration
    // After reset every lane is PARALLEL at ratio 2 with a wait limit of 65,536 (coded 0).
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            protocol <= '0;
            ratio <= {4{7'd2}};
            wait_limit <= '0;
        end else begin
            for (int lane = 0; lane < 4; lane++) begin
                if (config_write[lane]) begin
                    protocol[lane] <= config_word[lane][28:27];
                    ratio[lane] <= ratio_limited[lane];
                    wait_limit[lane] <= config_word[lane][19:4];
                end
            end
        end
    end

    // Ordering rules
    // Bits with N = M are ignored, so they are held at 0.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rules <= '0;
        end else if (rules_write) begin
            rules <= rules_word & CROSS_LANE;
        end
    end

endmodule
