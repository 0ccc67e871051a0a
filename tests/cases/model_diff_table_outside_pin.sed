# Bad-input case of flow/handoff_model_diff.py: the pin line of model_diff_base.lib is gone, so the
# tables stand outside any pin, and the comparison must stop.
/pin("q")/d
