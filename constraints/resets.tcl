# Chip resets

# rst_n and link_rst_n are asynchronous inputs. Each asserts at once and is released through a
# two-stage synchronizer in its own domain, and reaches the other domain only through a sync_cell,
# so no register needs its edge at a known time. Each mode sets reset_bound before it sources this file.
foreach reset {rst_n link_rst_n} {
    # Bound on an asynchronous reset input from the pad to every register it reaches.
    set_max_delay -ignore_clock_latency $reset_bound -from [get_ports $reset]
    # The synchronizer's first stage resolves the release, so hold and removal do not apply.
    set_false_path -hold -from [get_ports $reset]
}
