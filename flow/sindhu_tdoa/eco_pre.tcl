set_thread_count [setting threads]
