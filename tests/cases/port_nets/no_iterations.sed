/optimization iteration\.$/d
