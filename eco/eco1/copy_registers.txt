g_way[1].u_slice0.result[1]
g_way[1].u_slice1.result[1]
u_insert_queue.g_entry[1].value[0]
u_insert_queue.g_entry[1].value[2]
u_insert_queue.head[0]
u_insert_queue.head[2]
