# Acknowledge crossbar with the test enable of its slice clock gates inverted, so that with scan_en low
# every slice clock runs in every cycle
s/\.test_enable (scan_en)/.test_enable (~scan_en)/
