// One bit of REVISION from its own pair of kit tie cells, placed side by side. The bit's net is on
// the cell of its value, and a metal-only change moves it to the other cell of the pair.
module revision_tie #(
    parameter VALUE = 0
) (
    output wire value
);

    wire tie_high;
    wire tie_low;

    // Both cells stay, the unread one too, so that a metal change finds it beside the other.
    (* dont_touch = "true" *)
    sg13g2_tiehi u_high (
        .L_HI (tie_high)
    );

    (* dont_touch = "true" *)
    sg13g2_tielo u_low (
        .L_LO (tie_low)
    );

    generate
        if (VALUE) begin : g_high
            assign value = tie_high;
        end else begin : g_low
            assign value = tie_low;
        end
    endgenerate

endmodule
