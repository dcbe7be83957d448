# ============================================================================
# comment_only.sed
# Comment of the sticky status edited, no logic change
# ============================================================================

s/^  \/\/ Sticky status$/  \/\/ Sticky status bits/
