s/assign count_if_accept = count + 3'd1 - {2'b00, grant_held};/assign count_if_accept = grant_held ? count - 3'd1 : count + 3'd1;/
