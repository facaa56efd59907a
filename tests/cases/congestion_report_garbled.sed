# ============================================================================
# congestion_report_garbled.sed : a congestion report with an unreadable line
# ============================================================================

# The capacity of the first listed gcell edge loses its colon, so the
# congestion map must refuse the report and name the line.
3s/capacity:/capacity /
