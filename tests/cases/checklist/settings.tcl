set utilization 0.50
set utilization_tolerance 0.02
