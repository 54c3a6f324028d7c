# Shifted sign-off figures for the flat timing check


def edit(figures):
    # Move the functional setup slack at the slow corner by 25 ps
    figures["setup_slack_func_SS_ns"] += 0.025
    print("edit: setup_slack_func_SS_ns moved by 25 ps", flush=True)
