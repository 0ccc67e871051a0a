# Bad-input case of flow/handoff_model_diff.py: the first timing group of pin q in
# model_diff_base.lib gets 50 ps more, the second none. The comparison must report the first group.
s/"400.0,430.0"/"450.0,480.0"/
s/"410.0,440.0"/"460.0,490.0"/
