set insertion_limit 100.0
set skew_limit 10.0
