// Texture unit model
`timescale 1ns / 1ps

module texture_responder (
    input  logic         clk,
    input  logic         reset,

    input  logic         req_valid,
    input  logic         req_ready,
    input  logic [255:0] req_data,
    input  logic [3:0]   req_tag,
    input  logic [3:0]   req_sampler,

    output logic         rsp_valid,
    input  logic         rsp_ready,
    output logic [63:0]  rsp_data,
    output logic [5:0]   rsp_tag
);

    int latency_min = 8;
    int latency_max = 40;
    int return_percent = 100;
    int stray_percent = 0;
    bit paused = 1'b0;

    // Texels of one quad slot come late, one at a time, in pixel order for a
    // positive gap and in reverse order for a negative one.
    int late_slot = -1;
    int late_delay = 0;
    int late_gap = 1;
    int unsigned random_state = 32'h9e37_79b9;

    longint cycle = 0;
    longint due [$];
    logic [69:0] texels [$];
    int outstanding [0:15];
    bit slot_used [0:15];
    int requests = 0;
    int returned = 0;
    int dropped = 0;
    int pending_count = 0;
    int strays = 0;
    bit presenting = 1'b0;

    bit error_seen = 1'b0;
    string error_message;

    initial begin
        rsp_valid = 1'b0;
        rsp_data = '0;
        rsp_tag = '0;
        foreach (outstanding[slot]) begin
            outstanding[slot] = 0;
            slot_used[slot] = 1'b0;
        end
    end

    function automatic int unsigned next_random();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    function automatic logic [63:0] texel(input logic [31:0] u, input logic [31:0] v, input logic [3:0] sampler);
        return {v[15:0] ^ {12'd0, sampler}, v[31:16], u[15:0], u[31:16]};
    endfunction

    // Take requests and returned texels
    always @(posedge clk) begin
        cycle++;

        if (reset) begin
            presenting = 1'b0;
        end else begin
            if (rsp_valid && rsp_ready === 1'b1 && outstanding[rsp_tag[5:2]] > 0) begin
                outstanding[rsp_tag[5:2]]--;
                returned++;
                presenting = 1'b0;
            end else if (rsp_valid && rsp_ready === 1'b1) begin
                strays++;
                presenting = 1'b0;
            end

            if (req_valid === 1'b1 && req_ready === 1'b1) begin
                if (outstanding[req_tag] != 0 && !error_seen) begin
                    error_seen = 1'b1;
                    error_message = $sformatf("texture request to quad slot %0d while %0d of its texels are still out",
                                              req_tag, outstanding[req_tag]);
                end
                outstanding[req_tag] = 4;
                slot_used[req_tag] = 1'b1;
                requests++;

                // Give each texel its own latency
                for (int k = 0; k < 4; k++) begin
                    int latency;
                    latency = latency_min + int'(next_random() % unsigned'(latency_max - latency_min + 1));
                    if (int'(req_tag) == late_slot)
                        latency = late_delay + (late_gap >= 0 ? k : k - 3) * late_gap;
                    due.push_back(cycle + longint'(latency));
                    texels.push_back({req_tag, 2'(k),
                                      texel(req_data[64 * k +: 32], req_data[64 * k + 32 +: 32], req_sampler)});
                end
            end
        end
    end

    // Present one due texel, chosen at random
    always @(negedge clk) begin
        if (reset) begin
            dropped += due.size() + int'(presenting);
            due.delete();
            texels.delete();
            presenting = 1'b0;
            rsp_valid = 1'b0;
            foreach (outstanding[slot]) begin
                outstanding[slot] = 0;
                slot_used[slot] = 1'b0;
            end
        end else if (!presenting && !paused) begin
            int ready_count;
            int choice;
            ready_count = 0;
            foreach (due[index])
                if (due[index] <= cycle)
                    ready_count++;
            rsp_valid = 1'b0;
            if (ready_count > 0 && (next_random() % 100) < unsigned'(return_percent)) begin
                choice = int'(next_random() % unsigned'(ready_count));
                foreach (due[index]) begin
                    if (due[index] <= cycle) begin
                        if (choice == 0) begin
                            {rsp_tag, rsp_data} = texels[index];
                            due.delete(index);
                            texels.delete(index);
                            rsp_valid = 1'b1;
                            presenting = 1'b1;
                            break;
                        end
                        choice--;
                    end
                end
            end

            // Send a texel to a quad slot that no request has named
            if (!presenting && stray_percent > 0 && (next_random() % 100) < unsigned'(stray_percent)) begin
                logic [3:0] slot;
                slot = 4'(next_random());
                if (!slot_used[slot]) begin
                    rsp_tag = {slot, 2'(next_random())};
                    rsp_data = {next_random(), next_random()};
                    rsp_valid = 1'b1;
                    presenting = 1'b1;
                end
            end
        end
        pending_count = due.size() + int'(presenting);
    end

endmodule
