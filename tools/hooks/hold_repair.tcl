# hold repair of the place and route tool pads ends that meet the margin
# already, unless told otherwise. at the top that put 3,500 buffers on eleven
# failing ends after global routing.
repair_timing -hold -hold_margin $margin -hold_missed_only
