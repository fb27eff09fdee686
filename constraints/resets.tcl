# Chip resets

# rst_n and link_rst_n are asynchronous inputs. Each asserts at once and is released through a
# two-stage synchronizer in its own domain, and reaches the other domain only through a sync_cell,
# so no register needs its edge at a known time.
foreach reset {rst_n link_rst_n} {
    # Bound on an asynchronous reset input, one core period from the pad to every synchronizer.
    set_max_delay -ignore_clock_latency 7.519 -from [get_ports $reset]
    # The synchronizer's first stage resolves the release, so hold and removal do not apply.
    set_false_path -hold -from [get_ports $reset]
}
