# Lock kept for one missed header more than MISS_LIMIT allows
# file: rtl/frame_timing.sv
# expect: line [0-9]* is .*, expected
s/assign lost = missed && (misses >= miss_limit);/assign lost = missed \&\& (misses > miss_limit);/
