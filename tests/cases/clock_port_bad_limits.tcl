set window_limit 1.0
