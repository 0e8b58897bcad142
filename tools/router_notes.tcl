# Router notes that are no timing gap

# The slice's timing model keeps its scan paths for the top's shift mode, and the functional modes
# hold scan_en at 0, so the router notes that the model's pins are tied
lappend accepted_notes {^\[WARNING STA-3793\] tied pins may make gates within a model switch as one}
